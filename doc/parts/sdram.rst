SDRAM
-----

The SDRAM unit runs on the 100 MHz sdram clock. It drives a 32 MB, 32-bit SDR SDRAM (4 banks of 4,096 rows of 512 columns) and keeps the whole part as one ring of codestream space. Host image words are gathered and written in bursts. Twenty-five readers, the 24 engine slots and the control reader, fetch segments and headers into their own FIFOs. One arbiter grants every burst.

The unit has these blocks:

- ``sdram_ring`` takes image words from the image FIFO, keeps the image records, the free space and the gather buffer, and sends complete images, status events and the abort handshakes.
- ``sdram_readers`` keeps two requests per reader and arbitrates between the readers and the host writer.
- ``sdram_controller`` initializes and refreshes the part, runs one burst at a time and returns read words to the readers' FIFOs.

Ports
~~~~~

======================== ===== ========== ========= ===============================================
Port                     Dir   Width      Domain    Use
======================== ===== ========== ========= ===============================================
``sdram_clock``          in    1          sdram
``sdram_reset``          in    1          sdram
``bridge_clock``         in    1          bridge    write side of the image FIFO
``bridge_reset``         in    1          bridge
``image_write_*``        in    34         bridge    image FIFO: valid, ready, data, ``image_write_free`` (10)
``event_*``              out   36         sdram     status events: valid, ready, data
``memory_ready``         out   1          sdram     ring initialized and memory abort acknowledged
``ring_status``          out   32         sdram     25:0 free bytes, 31:26 image starts seen (mod 64), registered
``engine_clock``         in    1          engine    write side of the request FIFO, release source
``engine_reset``         in    1          engine
``request_*``            in    64         engine    read requests: valid, ready, data
``release_*``            in    25         engine    image release: valid, ready, ``release_base``
``complete_*``           out   64         sdram     complete images: valid, ready, data
``slot_write_*``         out   24 x 36    sdram     fetch FIFO write ports: valid, ready, data, ``slot_write_free`` (24 x 10)
``control_write_*``      out   36         sdram     control reader FIFO: valid, ready, data, ``control_write_free`` (10)
``engine_abort_request`` in    1          engine    synchronized here
``engine_abort_ack``     out   1          sdram
``memory_abort_request`` out   1          sdram     raised from reset until acknowledged
``memory_abort_ack``     in    1          engine    synchronized here
``sdram_*``              out              sdram     ``cke``, ``cs_n``, ``ras_n``, ``cas_n``, ``we_n``, ``ba`` (2), ``a`` (12), ``dqm`` (4), ``dq_out`` (32), ``dq_oe``
``sdram_dq_in``          in    32         sdram     from the input register of the dq pins
======================== ===== ========== ========= ===============================================

Per-slot arrays are packed with slot 0 in the low bits. Every SDRAM output comes straight from a flop, and the top level puts each through an I/O register. The part has 12 address pins (``a[11:0]``), so a 13th address ball, if the pin plan has one, is tied low.

Controller
~~~~~~~~~~

The controller uses a burst length of 1 and issues one READ or WRITE command per data word, so a burst can have any length from 1 to 32 words. A burst never crosses a 128-byte boundary, and therefore stays in one row. Every burst opens its row and closes it again.

========= ==================
Address   Word address bits
========= ==================
column    8:0
bank      10:9
row       22:11
========= ==================

One burst of ``w`` words runs as ACTIVE, a wait of ``tRCD``, ``w`` READ or WRITE commands on consecutive cycles, PRECHARGE and a wait of ``tRP``. PRECHARGE waits for ``tRAS`` after ACTIVE, and after a write also for ``tWR`` after the last WRITE. The next ACTIVE also waits for ``tRC`` after the last. The first WRITE after a READ waits ``CL + 2`` cycles, so the two never drive the data pins at once. ``dqm`` is low except during initialization.

Initialization after configuration is 200 us of NOP with ``cke`` high and ``dqm`` high, PRECHARGE of all banks, eight AUTO REFRESH commands and LOAD MODE REGISTER with burst length 1, sequential bursts, CAS latency ``CL`` and write bursts of the programmed length. The part is then refreshed once every 1,500 cycles (parameter ``REFRESH_INTERVAL``). After a later sdram-domain reset the same sequence runs without the 200 us wait (see restart below).

A due refresh waits only for the burst in progress. The arbiter grants one burst ahead, but the controller takes no new burst while a refresh is due, so the granted burst waits behind the refresh. The longest wait is a 32-word write taken in the cycle in which the refresh comes due: ACTIVE, two cycles to the first WRITE, 32 WRITE, two cycles to PRECHARGE and two of ``tRP``, so the REFRESH leaves 38 cycles after the ACTIVE. A WRITE after a READ adds nothing, because ``CL + 2`` has passed by the time the write's row is open. The gap between refreshes is therefore at most 1,538 cycles (15.38 us) against the 15.625 us (1,562 cycles) that 4,096 refreshes in 64 ms allow.

Timing figures of the part, all assumed (a common -7 speed grade at 100 MHz):

========== ========= =========== ===============================================
Figure     Value     Cycles      Note
========== ========= =========== ===============================================
``CL``     3         3           parameter ``CAS_LATENCY``, 2 also supported
``tRCD``   20 ns     2
``tRP``    20 ns     2
``tRAS``   42 ns     5           maximum 100 us (``RAS_LIMIT`` of the unit's model)
``tRC``    70 ns     7
``tWR``    15 ns     2
``tRFC``   70 ns     7
``tMRD``   2 cycles  2
refresh    15.625 us 1,562       interval, 4,096 refreshes in 64 ms
``tAC``    5.4 ns                access time from clock at CL 3 (6.0 ns at CL 2)
``tOH``    2.5 ns                output hold from clock
``tIS``    1.5 ns                input setup
``tIH``    0.8 ns                input hold
========== ========= =========== ===============================================

The cycle counts are parameters of ``sdram_controller``.

Clock and read capture
~~~~~~~~~~~~~~~~~~~~~~

We ask the top level for a second PLL output at 100 MHz with a phase of 270 degrees against the sdram clock (7.5 ns late), and for the SDRAM clock pin to be driven from it through an ODDRX1F with ``D0 = 1`` and ``D1 = 0``. Commands, addresses and write data leave through output registers on the sdram clock. Read data is taken by input registers on the sdram clock, with no input delay.

A command that the unit drives in cycle ``n`` reaches the pins in cycle ``n + 1``. The read data of a READ in cycle ``n`` is at ``sdram_dq_in`` in cycle ``n + CL + 2``. The parameter ``CAPTURE_CYCLES`` (default 2) is the part after ``CL``.

The budget of these paths, with the I/O cell delays of the timing database and the assumed figures of the board, is in the pins part. Every margin is positive at 270 degrees, and the read data's setup at the input registers is the smallest.

Codestream ring
~~~~~~~~~~~~~~~

The whole 32 MB is one ring. Pointers are word addresses with one extra wrap bit, so a completely full ring is told apart from an empty one.

An image start takes the length ``L`` and the host image number from the image FIFO. The ring reserves ``ceil4(L)`` bytes at the allocation pointer when all of these hold, and refuses the image otherwise:

- ``L`` is 1 to 8,388,608,
- the free space is at least ``ceil4(L)``,
- fewer than 64 images are held (the record table has 64 entries).

A refused image is reported refused at once, and its data words are discarded as they come. Images are stored in order, each one directly after the one before.

``ring_status`` shows 0 free bytes while 64 images are held, because no image fits then whatever the free bytes. Its count of image starts counts every start word pair, whether the image is taken or refused. An image abort word with bit 24 set also loads the count from bits 21:16. The host port sends one after every bridge-domain reset and every return of ``memory_ready``, so that its own count can be compared with the ring's.

================ ===============================================================
Image state      Meaning
================ ===============================================================
writing          reserved; words still to come or still in the gather buffer
complete         every word is written to SDRAM; reported stored
sent             in the complete-image FIFO, in ring order
released         control's release has come; freed once every older image is freed
================ ===============================================================

An image abort from the image FIFO, or an image start while an image is still receiving words, aborts the image being written. The ring stops taking its words, writes out what the gather buffer holds, then returns the image's space (it is always the newest), and reports it aborted. Such an image was never sent to control.

The release handshake carries the byte base of a sent image. The ring marks it released, and frees images from the oldest while the oldest is released, sending a released event for each. A release that names no sent image is ignored.

Gather buffer and writer
~~~~~~~~~~~~~~~~~~~~~~~~

Data words go into a 512-word gather buffer. Words of consecutive images follow each other in the ring, so one burst may end one image and start the next. An image is complete once the write pointer has passed its end. The host writer asks for a burst in three cases:

- the buffer holds the words up to the next 128-byte boundary of the write pointer, and the burst runs to that boundary,
- no image is part-way in, and the burst takes whatever the buffer holds up to that boundary,
- the last word of the oldest image not yet written is in the buffer short of that boundary, and the burst runs to that word.

The third case keeps a complete image from waiting behind the next one. The host may pause for any time between the packets of an image, and without it an image that ends off a 128-byte boundary is not written, stored or decoded until the next image brings the words up to that boundary. It costs one extra burst per image, 4 cycles of overhead.

Readers
~~~~~~~

A read request (unit interfaces, read requests) goes to its reader's queue of two. The request FIFO is read only while the addressed queue has room, so a third request for one reader waits at the head of the FIFO. A reader asks for a burst when its queue holds a request and its FIFO has room for the burst and for the one already in flight:

- no burst in flight and ``write_free`` at least 32, or
- one burst in flight and ``write_free`` at least 64.

A burst is at most 32 words and never crosses a 128-byte boundary. The words carry the fetch-word format, and the last word of a request carries its byte count and the last flag. ``write_free`` is registered before use, and a burst counts as in flight until two cycles after its last word is written, so the check never sees a stale ``write_free``.

Arbitration
~~~~~~~~~~~

Bursts are granted one at a time, one burst ahead of the controller. Readers are served round-robin from the one after the last grant. The host writer is granted when it asks and either two reader bursts have gone since its last grant or no reader asks. Refresh comes first whenever it is due.

Efficiency and rates
~~~~~~~~~~~~~~~~~~~~

With the figures above, a full burst of 32 words costs:

=============== ===================================================== ======= ============
Burst           Sequence                                              Cycles  Efficiency
=============== ===================================================== ======= ============
read, 32 words  ACTIVE, 1 wait, 32 READ, PRECHARGE, 1 wait            36      88.9%
write, 32 words ACTIVE, 1 wait, 32 WRITE, 1 wait, PRECHARGE, 1 wait   37      86.5%
=============== ===================================================== ======= ============

- A write after a read needs its first WRITE ``CL + 2`` = 5 cycles after the last READ, and the PRECHARGE, ``tRP`` and ``tRCD`` already take 5, so it costs nothing.
- Refresh takes 1 + 7 cycles every 1,500, which is 0.5%.
- A request that starts or ends off a 128-byte boundary adds one burst, which costs its 4 cycles of overhead. For 4,096-byte segments that is under 0.5%.

The bus therefore runs at about 87% with full bursts. When every reader asks, a round of two reader bursts and one writer burst takes 109 cycles and moves 384 bytes, 352 MB/s. The writer gets 128 bytes per round, 117 MB/s, which is above the 93 MB/s that the plan guarantees at 70% and the 90 MB/s that the host needs. The readers get 235 MB/s against the 90 MB/s that 340 million tokens a second at up to 2 bits a token needs. The two streams together, 180 MB/s, use 51% of 352 MB/s, and 64% of the plan's 280 MB/s.

Status events
~~~~~~~~~~~~~

The ring sends stored (1), refused (2), aborted (3, payload ``0x4000``, bit 14 ``ABORTED``) and released (6) events to the host unit. Events wait for room in the host's event FIFO and are never dropped.

Resets
~~~~~~

SDRAM-domain reset. Everything in the unit clears: the ring, its records and the readers' queues. The fetch FIFOs, the image FIFO and the request FIFO flush through their own handshakes. The unit raises ``memory_abort_request`` from the reset until it sees ``memory_abort_ack``, and ``memory_ready`` stays low until then and until initialization is done. Until then it takes no host data and sends no complete image. Control ends the engine slots' segments and reports the images it held as aborted. The host unit marks every open image aborted when it sees ``memory_ready`` fall, because stored images that control had not yet taken are lost too.

Parking the part. The part is not reset with the unit. The controller's pin registers have no asynchronous reset and take the domain reset as a synchronous input, and the top level's SDRAM pad registers are reset only while the SDRAM PLL is out of lock (``sdram_pad_reset``). While ``sdram_reset`` is high the controller parks the part:

- DESELECT with ``cke`` high for ``tRC`` + 1 cycles (8), which gives the command that was leaving when the reset came its ``tRAS``, ``tWR`` or ``tRFC``, even when the reset's asynchronous edge cut it into another command,
- PRECHARGE ALL, then DESELECT for ``tRP``,
- DESELECT with ``cke`` low, so the part sits in precharge power-down with every bank closed for as long as the reset lasts.

Every bank is closed 13 cycles after the reset reaches the unit, whatever holds the reset (the ``CONTROL`` bit or the board reset), so no row can outlive the ``tRAS`` maximum. Before the first initialization the part may still be in its 200 us power-up wait, so the park then skips the PRECHARGE. A lost PLL lock is the one exception. It stops the part's clock as well as the controller's and resets the pad registers at once, so an open row stays open until the lock returns.

Restart of the part. After the release the controller runs:

- NOP with ``cke`` high for ``tRAS`` (5 cycles), which exits power-down and covers ``tRAS`` and ``tWR`` of a command issued just before a reset too short to finish its park,
- PRECHARGE ALL, which reaches the pins 8 cycles after the release and is the first command the part sees,
- eight AUTO REFRESH commands and LOAD MODE REGISTER, as at initialization.

Bursts can start about 70 cycles (0.7 us) after the release. The 200 us wait is a power-up requirement, and the part stays powered and initialized through our resets, so we leave it out. A flop without reset (``part_initialized``) is set by the first LOAD MODE REGISTER and cleared only by configuration, and the wait runs only while it is clear. Loading the mode register again is harmless, and it restores the mode if a cut command changed it. After configuration no PRECHARGE comes before the 200 us wait, because the part may have just been powered.

Refresh stops during the reset, so the contents are lost after a reset longer than the refresh interval. The ring is empty after the reset, so they are not used again.

A model of the part must accept PRECHARGE ALL, AUTO REFRESH and LOAD MODE REGISTER directly after a power-down exit, with no new 200 us wait, because a part that was initialized stays so while ``cke`` is low.

Engine-domain reset. When ``engine_abort_request`` rises, the unit cancels every reader: their queues empty, any burst that was granted but not started is dropped, and the words of read bursts already on the bus are not written to any FIFO. The fetch FIFOs flush through their own handshakes. The ring then frees every sent image from the oldest, reporting each one aborted and released (or only released if control had already released it), keeps complete images that were not sent, and raises ``engine_abort_ack``. It takes no read request and sends no complete image while ``engine_abort_request`` is high, and drops the acknowledge when the request falls.

Bridge-domain reset. The image FIFO flushes. The host port's first word after the reset is an image abort that also loads the start count, so the image being written is aborted as above.

Unit testbench
~~~~~~~~~~~~~~

``sim/sdram`` runs the unit in Verilator (``make -C sim/sdram run``) against its own SDRAM model. The model is clocked at the 270 degree phase with 1 ns of pad delay, drives read data ``tAC`` after edge ``k + CL - 1`` and replaces it with junk ``tOH`` after edge ``k + CL``, so a capture on any other edge fails the data check. It flags every violation of the timing figures above, the ``tRAS`` maximum included, a command to a bank in the wrong state, a missed refresh, an access before initialization, a command with ``cke`` low or on the power-down exit edge, bus contention and any read of a word never written. The testbench's pin registers reset to the same values as the top level's pad registers, and like them only at the start (the PLL's lock). After every sdram-domain reset but the first, it checks that the first command at the pins is PRECHARGE ALL and that it comes at most 8 cycles after the release. The testbench has a host writer in the bridge domain, and a control model in the engine domain that splits each complete image into random segments across the 25 readers, checks every fetch word, and releases images in random order.

============ ==========================================================================================================
Test         Checks
============ ==========================================================================================================
basic        15 images of 1 to 60,000 bytes, stored, fetched and released; free space back to 32 MB
abort        an abort while receiving, an image cut by the next start
gather       an image of 25,001 words ends 23 words short of a boundary, the next image sends its start and 16 words and
             pauses for 200 us; the first image must be stored during the pause
refuse       64 images held with 0 free bytes shown, then three refused images, the refused words passing at full rate
engine       engine reset with four images sent and held and one still being written
memory       SDRAM reset in mid-image; the ring restarts empty and the next image decodes
open_row     SDRAM reset held for 3 us in the middle of a burst with its row open; the row is closed by the park and the
             next image is stored, fetched and released
held_reset   SDRAM reset held for 1 ms from the middle of a write burst; every bank closed and ``cke`` low within 16
             cycles, ``cke`` still low at the end, the ``tRAS`` maximum never exceeded, and the next image stored, fetched
             and released
bridge       bridge reset in mid-image, followed by the port's abort word, which sets the start count to 37
rate         host streaming while all readers are busy
refresh      2 MB streamed while all readers are busy, so refreshes come due with a burst running and one granted;
             at least 100 such refreshes and no gap over 1,562 cycles
full         four 8 MiB images fill the ring exactly; the next image is refused without holding the host (``run-full``, outside ``run``)
============ ==========================================================================================================

The model also records the longest gap between refreshes. The rate test measured 116.0 MB/s for the writer and 224.1 MB/s for the readers, with 85.0% of cycles carrying data. In the refresh test 414 refreshes came due behind a granted burst, and the longest gap was 1,533 cycles. In the held_reset test every bank was closed and ``cke`` low 13 cycles after the reset, and the restart's PRECHARGE ALL came 8 cycles after the release. With the controller of commit 144ad5b, whose pads dropped ``cke`` at once and left the open row for the restart to close, held_reset fails on the ``tRAS`` maximum (bank 0 open for 10,001 cycles) and on the park check. An earlier controller, which waited 200 us before its first PRECHARGE after every reset, also failed open_row on the restart check (PRECHARGE ALL 20,003 cycles after the release).

``make -C sim/sdram planted`` builds the testbench against three wrong controllers and passes only when every run fails: one that captures one cycle late, one with ``tRP`` of one cycle, and one that refreshes every 1,550 cycles (the refresh test fails on the lapse).

The host writer of the testbench drives and samples the image FIFO at falling edges. Verilator can resume a task after the design has taken the rising edge, and a word written from a rising edge was lost when the FIFO's ready rose at that edge.

Changes to the unit interfaces
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The complete-image word carries the image length modulo 2^23 in bits 47:25, so 0 stands for 8,388,608 bytes. The field is 23 bits and the format allows exactly 2^23 bytes.
- The image FIFO's start word carries the length in bits 23:0.
- The image FIFO's abort word carries the image number in bits 15:0, and with bit 24 set a new start count in bits 21:16.
- ``memory_ready`` and ``ring_status`` are new ports toward the host unit.
