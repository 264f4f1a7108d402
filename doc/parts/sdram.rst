SDRAM
-----

The SDRAM unit runs on the 100 MHz sdram clock and drives a 32 MB, 32-bit SDR SDRAM (4 banks of 4,096 rows of 512 columns), which it keeps as one ring of codestream space. ``sdram_ring`` keeps the image records, the free space and the gather buffer, ``sdram_readers`` keeps two requests for each of the 25 readers (the 24 engine slots and the control reader) and arbitrates, and ``sdram_controller`` runs one burst at a time.

Controller
~~~~~~~~~~

The controller uses a burst length of 1 and issues one READ or WRITE command per data word, so a burst can have any length from 1 to 32 words. A burst never crosses a 128-byte boundary, so it stays in one row, and every burst opens its row and closes it again. The word address holds the column in bits 8:0, the bank in 10:9 and the row in 22:11.

One burst of ``w`` words runs as ACTIVE, ``w`` READ or WRITE commands on consecutive cycles from 3 cycles after it, PRECHARGE 1 cycle after the last READ or 2 after the last WRITE, and a wait of ``tRP``. PRECHARGE also waits for ``tRAS`` after ACTIVE, and the next ACTIVE for ``tRC``. The first WRITE after a READ waits ``CL + 2`` cycles, so the two never drive the data pins at once. ``dqm`` is low except during initialization.

Initialization after configuration is 200 us of NOP with ``cke`` and ``dqm`` high, PRECHARGE of all banks, eight AUTO REFRESH commands and LOAD MODE REGISTER with burst length 1 and CAS latency ``CL``. The part is then refreshed once every 1,500 cycles (``REFRESH_INTERVAL``).

A due refresh waits only for the burst in progress, and the burst granted ahead waits behind it. The longest wait is a 32-word write taken as the refresh comes due, whose REFRESH leaves 38 cycles after the ACTIVE, so the gap between refreshes is at most 1,537 cycles (15.37 us) against the 1,562 cycles (15.625 us) that 4,096 refreshes in 64 ms allow.

Timing figures of the part, all assumed (a common -7 speed grade at 100 MHz), are parameters of ``sdram_controller``:

======== ========= ====== ========
Figure   Value     Cycles Note
======== ========= ====== ========
``CL``   3         3      parameter ``CAS_LATENCY``, 2 also supported
``tRCD`` 20 ns     2
``tRP``  20 ns     2
``tRAS`` 42 ns     5      maximum 100 us (``RAS_LIMIT`` of the unit's model)
``tRC``  70 ns     7
``tWR``  15 ns     2
``tRFC`` 70 ns     7
``tMRD`` 2 cycles  2
refresh  15.625 us 1,562  interval, 4,096 refreshes in 64 ms
``tAC``  5.4 ns           access time from clock at CL 3 (6.0 ns at CL 2)
``tOH``  2.5 ns           output hold from clock
``tIS``  1.5 ns           input setup
``tIH``  0.8 ns           input hold
======== ========= ====== ========

The other pins pass I/O registers on the sdram clock, so a command driven in cycle ``n`` reaches the pins in cycle ``n + 1``, and the read data of a READ in cycle ``n`` is at ``sdram_dq_in`` in cycle ``n + CL + 2``. ``CAPTURE_CYCLES`` (default 2) is the part after ``CL``. The budget of these paths is in Pins, clocks and resets (I/O timing budgets).

Codestream ring
~~~~~~~~~~~~~~~

An image start takes the length ``L`` and the host image number from the image FIFO. The ring reserves ``ceil4(L)`` bytes at the allocation pointer when all of these hold, and refuses the image otherwise:

- ``L`` is 1 to 8,388,608,
- the free space is at least ``ceil4(L)``,
- fewer than 64 images are held (the record table has 64 entries).


A refused image is reported refused at once, and its data words are discarded as they come. Images are stored in order, each directly after the one before. ``ring_status`` shows 0 free bytes while 64 images are held. Its count of image starts counts every start word pair, taken or refused, and a re-base word loads it.

=========== ========
Image state Meaning
=========== ========
writing     reserved; words still to come or still in the gather buffer
complete    every word is written to SDRAM; reported stored
sent        in the complete-image FIFO, in ring order
released    control's release has come; freed once every older image is freed
=========== ========

An image abort from the image FIFO, or an image start while an image is still receiving words, aborts the image being written. The ring stops taking its words, writes out what the gather buffer holds, returns the image's space (it is always the newest) and reports it aborted.

The ring does one task at a time: an engine abort, storing a complete image, loading the next record, a release, freeing, sending a complete image, or the next control word from the image FIFO, in that priority. The pick acts on conditions registered two cycles before, so a task costs at least three cycles more than its own states, about 20 cycles an image in all.

The release handshake carries the byte base of a sent image. The ring marks it released, and frees images from the oldest while the oldest is released, sending a released event for each. A release that names no sent image is ignored.

Data words go into a 512-word gather buffer. Words of consecutive images follow each other in the ring, so one burst may end one image and start the next. An image is complete once the write pointer has passed its end. The host writer asks for a burst in three cases:


- the buffer holds the words up to the next 128-byte boundary of the write pointer, and the burst runs to that boundary,
- no image is part-way in, and the burst takes whatever the buffer holds up to that boundary,
- the last word of the oldest image not yet written is in the buffer short of that boundary, and the burst runs to that word.

Readers and arbitration
~~~~~~~~~~~~~~~~~~~~~~~

A read request (unit interfaces, read requests) goes to its reader's queue of two. The request FIFO is read only while the addressed queue has room, so a third request for one reader waits at the head of the FIFO. A reader asks for a burst when its queue holds a request and its FIFO has room for the burst and for the one already in flight:

- no burst in flight and ``write_free`` at least 32, or
- one burst in flight and ``write_free`` at least 64.

A burst counts as in flight until two cycles after its last word is written, so the check never sees a stale registered ``write_free``.

Bursts are granted one at a time, one burst ahead of the controller. Readers are served round-robin from the one after the last grant. The host writer is granted when it asks and either two reader bursts have gone since its last grant or no reader asks. Refresh comes first whenever it is due.

From one ACTIVE to the next, a full read burst takes 37 cycles (86.5%) and a full write burst 38 (84.2%). When every reader asks, a round of two reader bursts and one writer burst moves 384 bytes in 112 cycles (343 MB/s), of which the writer gets 114 MB/s against the 90 MB/s that the host needs, and the readers 229 MB/s against 90.

The ring's aborted events carry payload ``0x4000`` (bit 14, ``ABORTED``). Events wait for room in the host's event FIFO and are never dropped.

Resets
~~~~~~

SDRAM-domain reset. The ring, its records and the readers' queues clear, and the fetch FIFOs, the image FIFO and the request FIFO flush through their own handshakes. The unit raises ``memory_abort_request`` from the reset until it sees ``memory_abort_ack``, and ``memory_ready`` stays low until then and until initialization is done. Until then it takes no host data and sends no complete image. Control and the host port report the lost images.

Parking the part. The part is not reset with the unit. The controller's pin registers take the domain reset as a synchronous input, and the top level's SDRAM pad registers are reset only while the SDRAM PLL is out of lock (``sdram_pad_reset``). While ``sdram_reset`` is high the controller gives DESELECT with ``cke`` high for ``tRC`` + 1 cycles (8), so that a command cut by the reset gets its ``tRAS``, ``tWR`` or ``tRFC``, then PRECHARGE ALL and ``tRP``, then DESELECT with ``cke`` low for as long as the reset lasts. Every bank is closed 13 cycles after the reset reaches the unit, so no row outlives the ``tRAS`` maximum. Before the first initialization it skips the PRECHARGE. A lost PLL lock stops the part's clock and resets the pad registers at once, so an open row then stays open until the lock returns. The pads leave reset on DESELECT, and the PRECHARGE ALL never falls on the power-down exit edge.

Restart of the part. After the release the controller gives NOP with ``cke`` high for ``tRAS``, PRECHARGE ALL (8 cycles after its copy's release), eight AUTO REFRESH commands and LOAD MODE REGISTER, and bursts can start about 0.7 us after the release. The 200 us wait runs only after configuration (flop ``part_initialized``, no reset).

Engine-domain reset. When ``engine_abort_request`` rises, the unit cancels every reader: their queues empty, a granted burst not yet started is dropped, and the words of read bursts already on the bus are not written to any FIFO. The ring then frees every sent image from the oldest, reporting each one aborted and released (or only released if control had already released it), keeps complete images that were not sent, and raises ``engine_abort_ack``. It takes no read request and sends no complete image while ``engine_abort_request`` is high, and drops the acknowledge when the request falls.

Bridge-domain reset. The image FIFO flushes, and the host port's abort word after it (Host port, Resets) aborts the image being written as above.

Unit testbench
~~~~~~~~~~~~~~

``make -C sim/sdram run`` runs the unit against an SDRAM model that flags every violation of the timing figures above (the ``tRAS`` maximum included), a command to a bank in the wrong state, a missed refresh, a command with ``cke`` low or on the power-down exit edge, bus contention and any read of a word never written, and requires PRECHARGE ALL first after every reset. Its tests cover ring fill and refusal, the gather case of review row 23, engine and SDRAM resets (``reset_sweep``, 495 of 1 to 30 cycles, and one of 1 ms), slow readers, rates and refresh, and ``make -C sim/sdram planted`` passes only when three wrong controllers fail.
