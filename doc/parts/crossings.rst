Clock crossings
---------------

Every signal that passes between clock domains goes through one of the modules in ``rtl/common``. A Gray-coded pointer or a single level passes through ``sync_bit``, a word through a ``dc_fifo``, a ``handshake`` or a frame FIFO, and a reset is released through ``reset_sync``. Nothing else samples a signal of another clock, except the five unbounded start-up paths at the end of the bound table.

``reset_sync`` asserts its output as soon as ``reset_in`` rises and releases it on the ``STAGES``-th rising clock edge after ``reset_in`` falls (two by default).

No port of a ``dc_fifo`` or a ``handshake`` changes its ready output between two edges of its own clock because of the far side's reset. The far reset crosses as a level through a ``sync_bit`` (the FIFO's ``read_request``, the handshake's ``destination_reset_mark``), and ready falls at a near edge, so every flop of the user takes the same decision. Ready can still be high at up to four write edges after a read reset asserts, and at up to three source edges after a destination reset. A FIFO word taken then is dropped unread by the flush that the request starts. A handshake word taken then is either completed by the acknowledge of the reset and lost, or delivered once after the release. After the far reset falls, ``write_ready`` stays low until the flush is over on both sides, and ``source_ready`` for three source edges. The near side's own reset still lowers ready as it asserts.

``flush_handshake`` is the same four-phase flush as a module of its own. It also starts a flush on ``write_purge`` without a reset, and gives each side the other side's reset through a three-stage ``reset_sync`` (``write_far_reset``, ``read_far_reset``), which asserts as the far reset asserts, without waiting for a near edge. Pointers take the flush levels alone.

``sync_bit`` is a chain of ``STAGES`` flops (two by default) with ``WIDTH`` bits. A multi-bit instance may only carry a Gray-coded value or independent bits. Its first flop is named ``stage[0]`` and has no logic in front of it, so the crossing check finds every endpoint by name.

Dual-clock FIFO
~~~~~~~~~~~~~~~

``dc_fifo`` stores ``2^DEPTH_LOG2`` words of ``WIDTH`` bits. Each side's pointer crosses as a registered Gray copy through a ``sync_bit`` and is decoded and registered on the far side three far cycles after the change. The read side is a two-stage show-ahead pipeline, so a steady ``read_ready`` moves one word a cycle.

The write side has ``write_valid``, ``write_ready``, ``write_data``, ``write_free`` (free words, ``DEPTH_LOG2 + 1`` bits, 0 while flushing) and ``write_flushing``, and the read side ``read_valid`` (low while empty or flushing), ``read_ready``, ``read_data``, ``read_more`` (a second word stands behind the one offered), ``read_level`` (0 while flushing) and ``read_flushing``. ``write_ready`` and ``write_free`` are registers that never overstate room and see a far read one write cycle late.

A reset of either side empties the FIFO on both sides through a four-phase handshake of three levels: ``write_flush``, its echo ``read_flush``, and ``read_request``, which a read-side reset raises. The two flush levels are registers without reset that move only at clock edges in the order below, so a reset never cuts a phase short. Both sides refuse transfers from the first cycle in which they see any of these levels, or their own reset, until the handshake is back at rest.

1. The write side raises ``write_flush`` at a write edge when it has seen its own reset, ``read_request`` or (in ``flush_handshake``) ``write_purge``, and ``read_flush`` is low. A purge starts only from rest. A write reset that asserts while the write side waits for the last echo to fall is kept (``write_owed``) until it has fallen.
2. The read side sees ``write_flush``, clears its pointer and drops ``read_request``, and raises ``read_flush`` one cycle later.
3. The write side sees ``read_flush``, clears its pointer, and one cycle later drops ``write_flush``, once its own reset has ended and ``read_request`` is low.
4. The read side sees ``write_flush`` fall and drops ``read_flush``. The write side sees that and takes words again.

A read reset only raises ``read_request`` and never drops ``read_flush``, so the write side never sees an echo fall and rise again. If the read reset ends while the read side still sees ``write_flush``, the read side clears its pointer again and that flush serves both resets. Neither pointer has an asynchronous reset. The read side may deliver words written before a write-side reset for one write period and three read periods after the reset asserts, and a read-side reset drops every word that the write side took before it and in the first four write edges of it. Each level takes at most three destination cycles to cross, and both sides take words again at most ``14 Tw + 10 Tr`` after the later reset release (``Tw`` and ``Tr`` the write and read periods), 251 ns at 100 and 90 MHz.

The control unit's complete-image FIFO (16 x 64) and acknowledged-segment FIFO (16 x 21) are in distributed RAM, whose write-clock-to-read-data path nextpnr does not time. A word is written at least two read cycles before its pointer is seen.

The frame FIFOs cross with a frame count in place of the write pointer (Output path, Frame FIFO) and the flush of ``flush_handshake``.

Handshake
~~~~~~~~~

``handshake`` moves one ``WIDTH``-bit word at a time. The source latches the word into ``held_data`` and raises ``request``. The destination copies ``held_data`` into ``destination_data`` when it sees ``request``, offers it with ``destination_valid`` and raises ``acknowledge`` once it is taken. The source drops ``request`` when it sees ``acknowledge`` and takes the next word after ``acknowledge`` has fallen. A round trip takes about three cycles of each clock.

A source reset stops new words but leaves ``request`` alone, so a word in flight is still delivered. A destination reset drops the copied word. ``acknowledge`` has no reset either, and while the destination is in reset, and at the first edge after, it follows ``request`` as seen, so it rises only for a request in flight, which it completes.

Bounds
~~~~~~

A level crossing must reach the first synchronizer flop within one destination period, and the bits of a Gray pointer within one source period of each other. A path into a block RAM port is not timed, because the pointers guarantee that a word is written at least two destination cycles before it can be read.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Endpoint
     - Domains
     - Method
     - Bound
   * - FIFO write pointer
     - ``*.write_gray_sync.stage[0]``
     - write to read
     - Gray code, ``sync_bit``
     - one read period; skew under one write period
   * - FIFO read pointer
     - ``*.read_gray_sync.stage[0]``
     - read to write
     - Gray code, ``sync_bit``
     - one write period; skew under one read period
   * - FIFO flush
     - ``*.write_flush_sync.stage[0]``
     - write to read
     - level, ``sync_bit``
     - one read period
   * - FIFO flush echo
     - ``*.read_flush_sync.stage[0]``
     - read to write
     - level, ``sync_bit``
     - one write period
   * - FIFO flush request
     - ``*.read_request_sync.stage[0]``
     - read to write
     - level, ``sync_bit``; also carries the read reset
     - one write period
   * - FIFO storage
     - block RAM read port
     - write to read
     - written ahead of pointer
     - not a timed path
   * - Frame FIFO frame count
     - ``*.frames_sync.stage[0]``
     - engine to link
     - 11-bit Gray code, ``sync_bit``, one step at a frame's last entry
     - one link period; skew one link period
   * - Frame FIFO read pointer
     - ``*.read_sync.stage[0]`` of ``frame_fifo``
     - link to engine
     - 11-bit Gray code, ``sync_bit``
     - one engine period; skew one link period
   * - Frame FIFO storage
     - block RAM read port
     - engine to link
     - read only after the frame count covering it has crossed, three link cycles after its write
     - not a timed path
   * - Handshake request
     - ``*.request_sync.stage[0]``
     - source to destination
     - level, ``sync_bit``
     - one destination period
   * - Handshake acknowledge
     - ``*.acknowledge_sync.stage[0]``
     - destination to source
     - level, ``sync_bit``
     - one source period
   * - Handshake word
     - ``*.destination_data``
     - source to destination
     - held from request to acknowledge
     - one destination period
   * - Reset
     - ``*.chain`` of ``reset_sync``
     - any to own clock
     - asynchronous assert
     - none
   * - Far-side reset of a handshake
     - ``*.destination_reset_mark``
     - destination to source
     - asynchronous set, then ``*.destination_reset_sync``
     - none
   * - Far-side reset of ``flush_handshake``
     - ``*.read_reset_sync.chain``, ``*.write_reset_sync.chain``
     - either side
     - asynchronous assert, ``reset_sync``
     - none
   * - Link reset into control
     - ``*.link_reset_sync.stage[0]``
     - link to engine
     - level, ``sync_bit``
     - one engine period
   * - LUT memory FIFO storage
     - ``TRELLIS_DPR16X4`` read port
     - write to read
     - written ahead of pointer
     - not a timed path
   * - Edge start
     - ``clocks.edge_sync`` (STOP), ``clocks.link_divider`` (RST)
     - board to no clock
     - changes only while the link clock is held
     - none
   * - Gearing reset
     - ODDRX2F of each link pad (LSR)
     - board to link
     - falls while ECLKSYNCB holds the edge clock stopped
     - none
   * - Event FIFO write reset
     - ``control_event_fifo.write_reset``
     - bridge to engine
     - ``reset_sync``
     - none
   * - Flash clock enable
     - ``flash_clock_out`` (PADDT)
     - bridge to no clock
     - static while the bridge domain runs
     - none
   * - Flash clock
     - ``flash_clock_out`` (PADDO)
     - bridge to no clock
     - SPI clock through USRMCLK, in the flash budget
     - none
   * - Credit pad
     - ``phy.credit_sample``
     - no clock to link
     - oversampled, then a ``sync_bit`` in the credit receiver
     - none

The last five rows are start-up paths outside the common library, each safe for the reason in its method column. The link reset into the control unit first sets a link-domain flop, so the net into ``stage[0]`` is a plain register output.

Link pair skew
~~~~~~~~~~~~~~

The 14 data pairs, the framing pair and the forwarded clock pair leave through ODDRX2F gearing on the edge clock of bank 6. The receiver samples every pair against the forwarded clock, so a pair's budget is the spread of its launch time against the clock pair's, derived from the receiver's deskew range:

=========================================== ===== ========
Share                                       ps    Source
=========================================== ===== ========
receiver deskew range against the forwarded 1,000 specification, assumed figure
clock (plus or minus 500)                         of the receiver
board traces, pair to pair                  400   assumed
receiver input buffers                      200   assumed
ODDRX2F clock to output and LVDS25 output   100   assumed, not in nextpnr's model
buffers
routing inside the FPGA                     300   budget held by ``check_skew.py``
=========================================== ===== ========

Each pair's routed delay is the route from the ECLKSYNCB output through the bank's edge clock buffer to its ODDRX2F, plus the route from the ODDRX2F to its pad. The check fails unless all 16 totals lie within one 300 ps window. nextpnr models the edge clock tree of bank 6 with zero delay and every ODDRX2F-to-pad route with the same 100 ps, so the check confirms the structure (one edge clock, one bank, a routed path for each pair) but not the silicon skew across the bank. The gearing, output buffers, package and board are covered only by their assumed shares above.
