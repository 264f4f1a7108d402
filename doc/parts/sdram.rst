SDRAM
-----

The SDRAM unit runs on the 100 MHz sdram clock. It drives a 32 MB, 32-bit SDR SDRAM (4 banks of 4,096 rows of 512 columns) and keeps the whole part as one ring of codestream space. Host image words are gathered and written in bursts. Twenty-five readers (the 24 engine slots and the control reader) fetch segments and headers into their own FIFOs, and one arbiter grants every burst. The unit has these blocks:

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
``sdram_pad_reset``      in    1          sdram     reset of the top level's SDRAM pad registers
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

Per-slot arrays are packed with slot 0 in the low bits. Every SDRAM output comes straight from a flop, and the top level puts each through an I/O register.

Controller
~~~~~~~~~~

The controller uses a burst length of 1 and issues one READ or WRITE command per data word, so a burst can have any length from 1 to 32 words. A burst never crosses a 128-byte boundary, so it stays in one row, and every burst opens its row and closes it again.

========= ==================
Address   Word address bits
========= ==================
column    8:0
bank      10:9
row       22:11
========= ==================

One burst of ``w`` words runs as ACTIVE, a wait of ``tRCD``, ``w`` READ or WRITE commands on consecutive cycles, PRECHARGE and a wait of ``tRP``. PRECHARGE waits for ``tRAS`` after ACTIVE, and after a write also for ``tWR`` after the last WRITE. The next ACTIVE also waits for ``tRC``. The first WRITE after a READ waits ``CL + 2`` cycles, so the two never drive the data pins at once. ``dqm`` is low except during initialization.

Initialization after configuration is 200 us of NOP with ``cke`` high and ``dqm`` high, PRECHARGE of all banks, eight AUTO REFRESH commands and LOAD MODE REGISTER with burst length 1, sequential bursts, CAS latency ``CL`` and write bursts of the programmed length. The part is then refreshed once every 1,500 cycles (parameter ``REFRESH_INTERVAL``). After a later sdram-domain reset the same sequence runs without the 200 us wait (see restart below).

A due refresh waits only for the burst in progress, and the burst granted ahead waits behind it. The longest wait is a 32-word write taken as the refresh comes due, whose REFRESH leaves 38 cycles after the ACTIVE, so the gap between refreshes is at most 1,538 cycles (15.38 us) against the 1,562 cycles (15.625 us) that 4,096 refreshes in 64 ms allow.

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

The SDRAM clock pin is driven through an ODDRX1F (``D0 = 1``, ``D1 = 0``) from the 270 degree PLL output, and the other pins pass I/O registers on the sdram clock (pins section). A command driven in cycle ``n`` reaches the pins in cycle ``n + 1``, and the read data of a READ in cycle ``n`` is at ``sdram_dq_in`` in cycle ``n + CL + 2``. The parameter ``CAPTURE_CYCLES`` (default 2) is the part after ``CL``. The budget of these paths is in the pins section (I/O timing budgets, SDRAM).

Codestream ring
~~~~~~~~~~~~~~~

The whole 32 MB is one ring. Pointers are word addresses with one extra wrap bit, so a completely full ring is told apart from an empty one.

An image start takes the length ``L`` and the host image number from the image FIFO. The ring reserves ``ceil4(L)`` bytes at the allocation pointer when all of these hold, and refuses the image otherwise:

- ``L`` is 1 to 8,388,608,
- the free space is at least ``ceil4(L)``,
- fewer than 64 images are held (the record table has 64 entries).

A refused image is reported refused at once, and its data words are discarded as they come. Images are stored in order, each directly after the one before. ``ring_status`` shows 0 free bytes while 64 images are held. Its count of image starts counts every start word pair, taken or refused, and a re-base word loads it.

================ ===============================================================
Image state      Meaning
================ ===============================================================
writing          reserved; words still to come or still in the gather buffer
complete         every word is written to SDRAM; reported stored
sent             in the complete-image FIFO, in ring order
released         control's release has come; freed once every older image is freed
================ ===============================================================

An image abort from the image FIFO, or an image start while an image is still receiving words, aborts the image being written. The ring stops taking its words, writes out what the gather buffer holds, returns the image's space (it is always the newest) and reports it aborted. Such an image was never sent to control.

The ring does one task at a time: an engine abort, storing a complete image, loading the next record, a release, freeing, sending a complete image, or the next control word from the image FIFO, in that priority. Each task's condition is registered, the priority pick is registered after it, and a task starts only after two idle cycles, so every pick sees the effect of the task before it. A task therefore costs at least three cycles more than its own states, about 20 cycles an image in all. The image fit of a start (length, free space and record count) is registered in the cycle that waits for the start's number word. Image words enter the gather buffer on the head word's data flag, the mode and one registered flag that holds ``memory_ready`` and the room test.

The release handshake carries the byte base of a sent image. The ring marks it released, and frees images from the oldest while the oldest is released, sending a released event for each. A release that names no sent image is ignored.

Gather buffer and writer
~~~~~~~~~~~~~~~~~~~~~~~~

Data words go into a 512-word gather buffer. Words of consecutive images follow each other in the ring, so one burst may end one image and start the next. An image is complete once the write pointer has passed its end. The host writer asks for a burst in three cases:

- the buffer holds the words up to the next 128-byte boundary of the write pointer, and the burst runs to that boundary,
- no image is part-way in, and the burst takes whatever the buffer holds up to that boundary,
- the last word of the oldest image not yet written is in the buffer short of that boundary, and the burst runs to that word.

The third case keeps a complete image that ends off a 128-byte boundary from waiting for the next image while the host pauses between packets. It costs one extra burst per image, 4 cycles of overhead.

Readers
~~~~~~~

A read request (unit interfaces, read requests) goes to its reader's queue of two. The request FIFO is read only while the addressed queue has room, so a third request for one reader waits at the head of the FIFO. A reader asks for a burst when its queue holds a request and its FIFO has room for the burst and for the one already in flight:

- no burst in flight and ``write_free`` at least 32, or
- one burst in flight and ``write_free`` at least 64.

A burst is at most 32 words and never crosses a 128-byte boundary. The words carry the fetch-word format, and the last word of a request carries its byte count and the last flag. ``write_free`` is registered, and a burst counts as in flight until two cycles after its last word is written, so the check never sees a stale ``write_free``.

Read words reach the FIFOs through two registers for each group of FIFOs. There are five groups: the six slot FIFOs of each engine, and the control reader's FIFO. The slot FIFOs sit beside their engines in four quarters of the die, and a single word register that fed all 25 spanned the die once the block RAMs were pinned. With its own copy, each group's word can be placed along its own route. The first register of a group loads only when a word for one of its readers arrives, so the five copies are distinct logic and synthesis keeps them all. The two registers put the FIFO write two cycles after the controller's word, and the readers delay each landing by four cycles to keep the two-cycle margin above. The second valid register has no reset, so that the unit's reset net stays off the copies beside the FIFOs. It clears at the first edge of a reset, and each FIFO's write side is already held in its own reset by then.

A request is written to its queue three cycles after it leaves the request FIFO. The first cycle holds it, the second decodes its reader to one-hot, and the third looks up that reader's queue count and head through an AND-OR over the one-hot. Queue and in-flight updates at a grant use the grant's own one-hot register, so no reader number drives a 25-way multiplexer. Without wide LUTs such a multiplexer is five LUT levels deep.

The ring's intake enable is registered, and the queue memory's write enable leaves out ``cancel``. Cancel reaches the state of every reader, and its fan-out into the write enable was the unit's critical path out of context on some seeds. An entry written during a cancel is never read, because the cancel empties every queue and the reader's next request is written at its head.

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

- A write after a read costs nothing, because the PRECHARGE, ``tRP`` and ``tRCD`` already take the ``CL + 2`` = 5 cycles.
- Refresh takes 1 + 7 cycles every 1,500, which is 0.5%.
- A request that starts or ends off a 128-byte boundary adds one burst of 4 cycles' overhead, under 0.5% for 4,096-byte segments.

The bus therefore runs at about 87% with full bursts. When every reader asks, a round of two reader bursts and one writer burst takes 109 cycles and moves 384 bytes, 352 MB/s. The writer gets 117 MB/s, above the 93 MB/s that the plan guarantees at 70% and the 90 MB/s that the host needs. The readers get 235 MB/s against the 90 MB/s that 340 million tokens a second at up to 2 bits a token need. The two streams together use 51% of 352 MB/s and 64% of the plan's 280 MB/s.

Status events
~~~~~~~~~~~~~

The ring sends stored (1), refused (2), aborted (3, payload ``0x4000``, bit 14 ``ABORTED``) and released (6) events to the host unit. Events wait for room in the host's event FIFO and are never dropped.

Resets
~~~~~~

SDRAM-domain reset. The ring, its records and the readers' queues clear, and the fetch FIFOs, the image FIFO and the request FIFO flush through their own handshakes. The unit raises ``memory_abort_request`` from the reset until it sees ``memory_abort_ack``, and ``memory_ready`` stays low until then and until initialization is done. Until then it takes no host data and sends no complete image. Control and the host port report the lost images.

Parking the part. The part is not reset with the unit. The controller's pin registers take the domain reset as a synchronous input, and the top level's SDRAM pad registers are reset only while the SDRAM PLL is out of lock (``sdram_pad_reset``). While ``sdram_reset`` is high the controller parks the part:

- DESELECT with ``cke`` high for ``tRC`` + 1 cycles (8), which gives the command that was leaving when the reset came its ``tRAS``, ``tWR`` or ``tRFC``, even when the reset's asynchronous edge cut it into another command,
- PRECHARGE ALL, then DESELECT for ``tRP``,
- DESELECT with ``cke`` low (precharge power-down with every bank closed) for as long as the reset lasts.

Every bank is closed 13 cycles after the reset reaches the unit, whatever holds the reset, so no row can outlive the ``tRAS`` maximum. Before the first initialization the part may still be in its 200 us power-up wait, so the park then skips the PRECHARGE. A lost PLL lock is the one exception: it stops the part's clock and resets the pad registers at once, so an open row stays open until the lock returns.

The pad registers hold DESELECT with ``cke`` low while ``sdram_pad_reset`` is high, and the controller holds its park at the start for as long. The pad reset is released no later than the domain reset, and the top level's registered copy of the domain reset gives the controller at least one more cycle. The pads therefore leave reset on DESELECT, and the park's PRECHARGE ALL comes ``tRC`` + 1 cycles later with ``cke`` high throughout, never on the power-down exit edge. The controller samples the pad reset on the sdram clock, on which it is released.

Restart of the part. After the release the controller runs:

- NOP with ``cke`` high for ``tRAS`` (5 cycles), which exits power-down and covers ``tRAS`` and ``tWR`` of a command issued just before a reset too short to finish its park,
- PRECHARGE ALL, which reaches the pins 8 cycles after the release and is the first command the part sees,
- eight AUTO REFRESH commands and LOAD MODE REGISTER, as at initialization.

Bursts can start about 70 cycles (0.7 us) after the release. The 200 us wait is a power-up requirement and is left out, because the part stays powered and initialized through the design's resets. A flop without reset (``part_initialized``) is set by the first LOAD MODE REGISTER and cleared only by configuration, and the wait runs only while it is clear. Loading the mode register again restores the mode if a cut command changed it. After configuration no PRECHARGE comes before the 200 us wait, because the part may have just been powered.

Refresh stops during the reset, so the contents are lost after a reset longer than the refresh interval. The ring is empty after the reset, so they are not used again. A model of the part must accept PRECHARGE ALL, AUTO REFRESH and LOAD MODE REGISTER directly after a power-down exit, with no new 200 us wait.

Engine-domain reset. When ``engine_abort_request`` rises, the unit cancels every reader: their queues empty, a granted burst not yet started is dropped, and the words of read bursts already on the bus are not written to any FIFO. The ring then frees every sent image from the oldest, reporting each one aborted and released (or only released if control had already released it), keeps complete images that were not sent, and raises ``engine_abort_ack``. It takes no read request and sends no complete image while ``engine_abort_request`` is high, and drops the acknowledge when the request falls.

Bridge-domain reset. The image FIFO flushes. The host port's first word after the reset is an image abort that also loads the start count, so the image being written is aborted as above.

Unit testbench
~~~~~~~~~~~~~~

``make -C sim/sdram run`` runs the unit in Verilator against its own SDRAM model, clocked at the 270 degree phase with 1 ns of pad delay. The model drives read data ``tAC`` after edge ``k + CL - 1`` and replaces it with junk ``tOH`` after edge ``k + CL``. It flags every violation of the timing figures above (the ``tRAS`` maximum included), a command to a bank in the wrong state, a missed refresh, an access before initialization, a command with ``cke`` low or on the power-down exit edge, bus contention and any read of a word never written. The testbench's pin registers reset only at the start, as the top level's pad registers do, except in the reset sweep, which also holds them as a lost lock does. After every sdram-domain reset but the first, the first command at the pins must be PRECHARGE ALL within 8 cycles of the release, unless another reset comes first. In every cycle the ring's ``gather_end`` must equal the write pointer plus the buffer level, because the writer's tail test uses it in place of that sum. A word sent to a fetch FIFO that is full and not flushing is an error, and so is a burst that leaves the readers' in-flight count before its last word has reached the FIFO port at an earlier edge, because the readers' free count of the next cycle would then miss that word. A host writer in the bridge domain and a control model in the engine domain, which splits each complete image into random segments across the 25 readers, checks every fetch word and releases images in random order, complete the testbench.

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
reset_sweep  sdram resets of 1 to 30 cycles at the reset input, each with the pad reset held for none, the first 1 to
             ``n`` - 1 or all ``n`` cycles (495 resets); each starts 1 to 90 cycles after the reset input of the one before
             falls, so some cut the restart; no model error, then the next image stored, fetched and released
bridge       bridge reset in mid-image, followed by the port's abort word, which sets the start count to 37
slow_readers two images of 100,000 bytes read by readers that take a word in 64 cycles; some fetch FIFO must come
             within 32 words of full, and every image is fetched and released
rate         host streaming while all readers are busy
refresh      2 MB streamed while all readers are busy, so refreshes come due with a burst running and one granted;
             at least 100 such refreshes and no gap over 1,562 cycles
full         four 8 MiB images fill the ring exactly; the next image is refused without holding the host (``run-full``, outside ``run``)
============ ==========================================================================================================

The model records the longest gap between refreshes, and the rate and refresh tests print their rates and gaps. The figures of the last recorded run, and the earlier controllers that fail the reset tests, are in the SDRAM unit's out-of-context run record.

``make -C sim/sdram planted`` builds the testbench against three wrong controllers and passes only when every run fails: one that captures one cycle late, one with ``tRP`` of one cycle, and one that refreshes every 1,550 cycles (the refresh test fails on the lapse).

The testbench's host writer drives and samples the image FIFO at falling edges, because Verilator can resume a task after the design has taken the rising edge, and a word written from a rising edge was lost when the FIFO's ready rose at that edge.
