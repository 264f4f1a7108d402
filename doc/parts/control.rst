Control
-------

The control unit runs in the engine domain. It takes complete images from the SDRAM side in ring order, checks each image's header and segment table through the control reader, decodes the entropy-code section into alias tables, writes them into free table banks of the engines, and hands segments to free engine slots in table order. It counts segment ends and the link's acknowledgements per image, sends the opened and done events, and releases each image's ring space once the image is finished.

The unit is built from five modules:

- ``control_unit``, the top level, with the three crossing FIFOs, the abort handshakes, the link reset synchronizer, the segment error counter and the request port that the scheduler and the control reader share.
- ``control_parser``, which owns the control reader and runs header checks, segment table checks, staging refills and section reads.
- ``control_scheduler``, which keeps the image list, the table banks, the slots and the staging memory, and assigns segments.
- ``table_builder``, which copies the entropy-code section into a local buffer and decodes it.
- ``alias_builder``, which builds one cluster's 64-entry alias table.

Ports
~~~~~

Every port is in the engine domain unless the table says otherwise. The four engines share one assignment bus, and each engine has its own valid and ready, which is how the per-engine assignment streams of the unit interfaces are wired. Per-engine arrays are packed with engine 0 in the low bits.

======================== ===== ======= ========= ===================================================
Port                     Dir   Width   Domain    Use
======================== ===== ======= ========= ===================================================
``engine_clock``         in    1       engine    90 MHz
``engine_reset``         in    1       engine
``sdram_clock``          in    1       sdram     write side of the two crossing FIFOs
``sdram_reset``          in    1       sdram     flushes the two crossing FIFOs
``link_clock``           in    1       link      write side of the acknowledged-segment FIFO
``link_reset``           in    1       link      flushes that FIFO, marks the listed images touched
``acked_valid``          in    1       link      acknowledged segment beat
``acked_ready``          out   1       link      FIFO write ready, low while full or flushing
``acked_image``          in    4       link      link image number of the beat
``complete_*``           in    64      sdram     complete images: valid, ready, data
``control_write_*``      in    36      sdram     control reader words: valid, ready, data, ``control_write_free`` (10)
``request_*``            out   64      engine    read requests: valid, ready, data
``release_*``            out   25      engine    image release: valid, ready, ``release_base``
``status_*``             out   36      engine    status events: valid, ready, data
``engine_abort_request`` out   1       engine    from an engine reset until acknowledged
``engine_abort_ack``     in    1       sdram     synchronized here
``memory_abort_request`` in    1       sdram     synchronized here
``memory_abort_ack``     out   1       engine    straight from a flop
``table_*``              out   55      engine    write, bank, select, address, data
``assign_valid``         out   4       engine    one per engine
``assign_ready``         in    4       engine    one per engine
``assign_*``             out   69      engine    slot, bank, tag, segment, gx, gy, plane, first row, rows, columns, size
``slot_busy``            in    24      engine    six bits per engine
``done_*``               in    4 x 14  engine    segment ends: valid, slot, bank, tag, result, code
``done_ready``           out   4       engine    one per engine
``control_counters``     out   32      engine    segment error count, the ``SEGMENT_ERRORS`` register
======================== ===== ======= ========= ===================================================

Image flow
~~~~~~~~~~

An image is taken from the complete-image FIFO when the next tag in rotation is free, the parser is idle and the status port can take the opened event. Tags are handed out in rotation, so the in-flight images are ordered by age from the next free tag onward, and the tag of the oldest image is always the next one to be handed out. The image also gets the next 4-bit link image number from a counter that no reset clears. Up to eight images are in flight.

=============== ================================================================
Image state     Meaning
=============== ================================================================
free            tag unused
parsing         header and segment table being read and checked
section check   segment table failed; the section is decoded once for its code
ready           tables may be loaded, segments handed out and acknowledgements counted
retire          done event and release pending
=============== ================================================================

The parser reads the 32-byte header and checks it in the order of the format: a stored length below 32 bytes gives ``TRUNCATED`` without a read, then ``BAD_MAGIC``, every field range and ``D0 + 4 <= L <= 8,388,608`` (``BAD_HEADER``), and ``L`` against the stored length (``TRUNCATED``). The stored length arrives modulo 2^23, so a stored 0 is taken as 8,388,608. The parser then reads the whole segment table in chunks of 64 entries and checks every entry. The first 64 entries also go into the image's staging area. The image becomes ready only when the last entry has passed and the last segment ends exactly at ``L``.

Section errors take precedence over table errors in the format, but the section is decoded only when tables are loaded. An image whose table fails therefore goes to the section check state, where the builder decodes its section once without writing any bank. The image reports the section's code if there is one, and ``BAD_SEGMENT_TABLE`` otherwise.

An image is finished when every segment has been handed out and has ended, no bank holds or is loading its tables, and either the receiver has acknowledged every segment or a link-domain reset has touched the image (see below). The retire sequence then sends the done event with the image's mask and the release of its base address, and frees the tag. A touched image's mask has the ``ABORTED`` bit (bit 14) set. An image that failed its header, table or section checks has sent no frame, so it is retired the same way at once, with the mask of its image error (and bit 14 if a link reset touched it while it was listed).

Control reader
~~~~~~~~~~~~~~

The parser owns reader 24. It keeps one request outstanding, and its owner takes every word up to the word marked last, one word a cycle. Requests are served in this order:

1. Staging refills, because an engine slot may be waiting for them.
2. Section reads for the builder, 512 bytes at a time.
3. The parse job: the header, or the next chunk of 64 table entries (768 bytes).

Each request is bounded, so a refill waits for at most one other request to drain. Words that arrive with no request outstanding are dropped. This only happens after a reset, when the SDRAM side lands bursts of a cancelled read.

Staging and assignment
~~~~~~~~~~~~~~~~~~~~~~

The staging memory holds 64 entries per tag (512 x 65 bits, two block RAMs). An entry holds the offset, the size minus one, gx, gy, the plane, the first row and the rows minus one. When an image has at most 32 staged entries and unread table entries left, a refill of up to 32 entries is requested. A refill never overwrites an entry still to be handed out, because at most 32 are staged when it starts. An image of at most 64 segments is never read again after its check.

The scheduler visits the engines in turn. For the visited engine it picks the lowest free slot, one that the engine does not report busy and that holds no segment of ours, and a bank in ready state whose image has a staged entry. If both banks qualify, the older image goes first. The assignment then takes these steps:

============= ==========================================================================
Step          Work
============= ==========================================================================
pick          engine, slot, bank and tag
address       segment index and staging address of the tag
read          staging memory read
hold          staging memory output register
compose       fields, columns from the image width and gx, read request
issue         request port taken, then held until the assignment and its read request move together
============= ==========================================================================

The assignment and the slot's read request (reader ``6 x engine + slot``, image base plus segment offset, size minus one) move in the same cycle: ``assign_valid`` follows ``request_ready`` and ``request_valid`` follows the addressed engine's ``assign_ready``. Both readies stay high until a transfer, so neither valid drops before its beat moves, except when a memory abort starts. The request port stays with one source, the scheduler or the control reader, until its beat has moved.

An assignment therefore takes seven cycles when both readies are high, one every 78 ns at 90 MHz, nine times the rate of one every 64 cycles that 24 busy slots on small segments need. The testbench measures 161 cycles for the first 24 assignments with no stalls (23 intervals of 7). A refill of 32 entries must land before the 32 staged entries run out, which takes 2,048 cycles at one assignment every 64 cycles. The refill waits for at most one other control read (768 bytes) and its own 384 bytes.

Segment ends are taken one a cycle, with ``done_ready`` passed from engine to engine, so an end waits at most three cycles. The scheduler uses the slot's own record of tag and bank, and adds the end's code to the image's mask.

Table banks
~~~~~~~~~~~

Each engine has two banks, each free, loading (owned by the builder for a tag) or ready (holding a tag's tables). A bank in ready state goes back to free when its image has no segment left to hand out and no slot of that engine holds a segment of that bank.

When the builder is idle, a scan visits the tags from the oldest and starts the first job it finds:

- a section check, for an image in that state, which writes no bank;
- a load, for a ready image that still has segments to hand out and that some engine has no bank for, while that engine has a free bank.

All engines of one load take the same bank number, because the table write port carries one bank bit. The load uses the bank number that the most such engines have free. Engines with the other bank free are loaded later by another job, with the section read from SDRAM again unless the builder's buffer still holds that image's section. A load that fails frees its banks. A finished load turns them ready, and the release rule frees them again at once if the image was handed out completely meanwhile.

Table builder
~~~~~~~~~~~~~

The builder copies the section (``E`` bytes) from SDRAM into a 2,048-word buffer (four block RAMs) and then decodes it from the buffer, so the control reader is free during the decode. The buffer keeps the tag of its image and is dropped when that tag retires.

The decoder reads from a 64-bit bit buffer whose bit 0 is always the next section bit. A field is read straight from the buffer's low 13 bits in one cycle, an explicit symbol's length code and extra bits together, and the buffer then shifts right by the field's width. A word from the section buffer is merged at the fill level once fewer than 13 bits are left, in a cycle that reads no field, which costs one cycle for every 32 bits read. We chose this over a word window with a bit offset, because there the 32-to-1 extractor, the length decode and the offset adder form one loop that does not close at 120 MHz without wide LUTs. A hybrid-uint configuration is checked in the cycle after it is read.

The decoder checks every rule of the entropy-code section in the model's order and stops at the first error. A field is consumed whether or not it passes, because a failed check ends the job. The writes go to the table port in this order: image settings (address 0), the cluster map, and for each cluster its settings followed by its 64 alias entries. Addresses and data are those of the unit interfaces.

The alias builder follows the format's algorithm with two stacks. The top of each stack is held in registers and the rest in 64-entry LUT memories. Pairing only pops, or pops and pushes onto the same top, so the memories are written during classification alone. Below the top an entry's cutoff still equals its frequency, so the underfull memory keeps the index and a 3-bit frequency and the overfull memory the index and a 10-bit frequency. Each bucket's entry is written as soon as it is final:

- a bucket of frequency 8 at classification,
- the underfull bucket of each pairing step, with its right symbol and offset,
- an overfull bucket that a step leaves at exactly 8, one cycle later.

Every bucket is therefore written exactly once. A load of ``N`` clusters and ``C = 143 P + 1`` contexts takes these cycles after the copy:

============================== ===============================================================
Part                           Cycles
============================== ===============================================================
start and buffer fill          5
LZ77 settings, image settings  4
cluster map                    ``C`` (at most 430)
each cluster                   5, then 64 symbols, then 1 + pairing (at most 64 + 2)
merges                         one for every 32 bits read
============================== ===============================================================

The worst case (36 explicit clusters of 64 symbols, 3 planes, about 33,700 section bits) is 5 + 4 + 430 + 36 x 136 + 1,060 merges, about 6,400 cycles or 71 us at 90 MHz. The testbench measures up to 5,470 cycles on the case set (three planes) and 5,134 for the 36-cluster case. The copy adds ``ceil(E/4)`` cycles and the SDRAM latency of one 512-byte read per chunk. With two banks, the next image's tables load while the engines decode the current image, so the builder keeps up as long as an image decodes for longer than about 71 us plus its copy. A segment of 2,000 tokens takes about 130 us on its slot, one token every six cycles.

Link acknowledgements
~~~~~~~~~~~~~~~~~~~~~

An image is reported done only once its tokens are safe at the receiver, because until then a link-domain reset can still lose frames that sit in an output ring or in the replay buffer. ``link_core`` gives one beat on the acknowledged-segment stream for every last frame and every abort frame when the receiver's acknowledgement first frees its replay slot, in sequence order. The beat carries the link image number of the frame's header. Every segment ends with exactly one such frame, so an image has received all its acknowledgements when its count of beats reaches its segment count.

The beats cross into the engine domain through a 16 x 4 ``dc_fifo`` whose read side is always ready. A beat is registered as it leaves the FIFO, compared with the link image number of every listed image in the next cycle and counted in the cycle after that. At most eight consecutive link image numbers are listed, so a beat matches at most one image. A beat that matches no listed image is dropped.

The link reset enters through a link-domain flop that the reset sets asynchronously and a ``sync_bit``. When the synchronized level rises, every image then in the list is marked touched. Its frames in the rings and the replay buffer may be lost, so a touched image no longer waits for acknowledgements and retires with bit 14 set once its segments have ended. The mark lands at most five engine cycles after the reset rises. An image taken after that is not touched, because its frames are built after the flush, and an image whose retire sequence has already looked it up keeps its mask, because it had every acknowledgement or an image error. The link reset falls on the second link clock edge after its cause ends (``reset_sync``), and the copy flop falls one link cycle after it. The level therefore lasts more than two link cycles (13.3 ns), longer than an engine cycle (11.1 ns), so the engine clock always samples it.

A count that reaches the segment count finishes the image, and a larger count does too. With correct acknowledgements the count never passes the segment count, and the comparison with ``>=`` keeps a stray extra beat from holding an image for good.

Note these cases:

- The host disables the link. No beat arrives, so finished images stay listed with their segments ended and their banks freed. Intake stops when all eight tags are used, and the engines go idle. Once the link is enabled, the held frames are sent, their beats arrive and the images retire in any order. Nothing waits on a resource that the held images keep, because banks and slots are freed as soon as the segments end.
- An SDRAM-domain reset. The drain waits for the engines and the retire in progress only, never for acknowledgements, because the link may be held still. The report step then reports every listed image aborted, including those that wait for acknowledgement, and their later beats are dropped or counted by no image.
- An engine-domain reset. The host unit closes every open image as aborted, including those that wait for acknowledgement. The reset flushes the FIFO from its read side, so beats in flight are lost, and later beats of those images are dropped.
- An image whose last beat is still in the FIFO when a link-domain reset flushes it is touched and reported aborted, although the receiver had its frames.

Reuse of a link image number
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A beat of a frame built for image ``A`` could be counted for a later image ``B`` with the same link image number. The counter is never cleared, so ``B`` is taken at least 16 intakes after ``A``, and the image ``C`` taken 8 intakes before ``B`` was taken after ``A`` left the list. Without a reset in between, ``C`` shares ``B``'s tag and must retire before ``B`` is taken. If ``C`` retired on its own acknowledgements, every frame built before ``C``'s last frame had been acknowledged, so a stale beat of ``A`` can reach ``B`` only if a frame of ``A`` was built after the last frame of ``C``.

- ``A`` retired on its own acknowledgements. No frame of ``A`` is left.
- ``A`` was cleared by an engine-domain reset. Its frames in the replay buffer were built before the reset. The reset flushes the rings, and the framer builds the abort frames of the flushed rings before any ring frame. ``C`` is taken only after the engine abort handshake, and its first frame exists only after its parse, table load and decode, so every frame of ``A`` is built before any frame of ``C``.
- ``A`` was reported aborted by an SDRAM-domain reset, or retired touched after a link-domain reset. Its remaining last frames stay in the rings, and the framer serves the rings in turn. A ring holds at most 255 tokens (four frames), so with the link moving they are built within four turns of the 24 rings, 96 frames of at most 32 words or 20.5 us. ``C`` needs an intake, a parse, a table load (308 cycles or 3.4 us for the smallest section in the testbench) and a decode, and after an SDRAM-domain reset the host must first write a new codestream. We have not shown that this always takes longer than 20.5 us.

The argument fails in two cases, both with the link held still (the host disables it, or training waits for credits):

- ``A`` left through an SDRAM-domain or link-domain reset as in the last item. ``C``'s frames can be built before ``A``'s once the link moves again, ``C`` retires, ``B`` is taken and a late beat of ``A`` counts for ``B``.
- Two resets that clear the list (engine or SDRAM domain) come while the link is held, with at least nine intakes after the first. ``C`` is then cleared rather than retired, and ``B`` is taken while ``A``'s frames still wait in the replay buffer.

``B`` is then reported done one acknowledgement early. We have not bounded these cases, and they are listed as a weakness. Keeping, per link image number, the count of beats still owed by images that an SDRAM-domain reset reported aborted, and holding the intake of that number until the count drains, would close the SDRAM-domain case, because there every segment handed out still owes exactly one beat. After an engine-domain or link-domain reset the number of beats still to come is not known.

Status events and release
~~~~~~~~~~~~~~~~~~~~~~~~~

One status register serves the opened event at intake, the done event at retire and the aborted events of a memory abort. The done event and the release are offered in the same cycle, and the tag is freed once the release has moved.

``control_counters`` counts the segment ends whose ``done_result`` is 1 (group-end state mismatch) or 2 (decode error). It steps one cycle after the beat that moves such an end, wraps at 2^32 and is cleared by the engine-domain reset only. Ends with result 3 (aborted) are not counted, and neither are image errors, which have no segment ends. The host unit reads it as the ``SEGMENT_ERRORS`` register through its counter snapshot.

Resets
~~~~~~

Control registers take ``engine_reset`` synchronously. The top level's reset synchronizer holds it for at least two edges, so every register is reset. The ``engine_abort_request`` flop is set asynchronously, so it is high from the first moment of the reset. ``done_ready`` is forced low during the reset.

Engine-domain reset. After the reset, ``engine_abort_request`` stays high until the synchronized ``engine_abort_ack`` is seen, and the unit waits for the acknowledge to fall before it issues any request or takes any image. Complete images that arrive while the request is high were sent before the abort, so the SDRAM side reports them aborted and the unit drops them. Words in the control reader FIFO are dropped too, because no request of the unit is outstanding. The link image number counter keeps its value, so beats of frames sent before the reset never match an image taken after it. The acknowledged-segment FIFO is flushed from its read side, and the link side sees ``acked_ready`` low for a few link cycles while the flush runs.

SDRAM-domain reset. The synchronized ``memory_abort_request`` starts the abort sequence:

============ ===================================================================================
Step         Work
============ ===================================================================================
drain        parser and builder held clear, pending assignment and port withdrawn, every ``done_ready`` still taken in turn; wait until every slot of ours has ended, every ``slot_busy`` bit is low and any retire in progress has finished, but not for acknowledgements
report       an aborted event (payload: the image's mask with bit 14 set) for every image in the list, including images that wait for acknowledgement
clear        image list, banks, staging counts and scheduler cleared
acknowledge  ``memory_abort_ack`` high until the request falls
============ ===================================================================================

The engines end their segments on their own, because the SDRAM reset flushes their fetch FIFOs. The unit waits for the engines' signals rather than assuming it. Assignments stop as soon as the request is seen. One that moved in the two cycles before goes to a slot whose fetch FIFO is still flushing, so that slot ends as well. Images still in the complete-image FIFO are flushed with it and are never seen here. The host unit closes them, because it marks every open image aborted when the SDRAM side's ready falls. The link image number counter keeps its value here as well.

Link-domain reset. The acknowledged-segment FIFO is flushed from its write side, so beats in flight are lost, and ``acked_ready`` stays low until the flush is over. Every image in the list when the synchronized reset rises is marked touched and retires with bit 14 set once its segments have ended, without waiting for acknowledgements. The rest of the unit runs on.

Memories and logic
~~~~~~~~~~~~~~~~~~

================================= ============= ===========================================
Memory                            Blocks        Organization
================================= ============= ===========================================
control reader FIFO               1             512 x 36, dual-clock
complete-image FIFO               LUT memory    16 x 64, dual-clock
acknowledged-segment FIFO         LUT memory    16 x 4, dual-clock
staging memory                    2             512 x 65
section buffer                    4             2,048 x 32
alias stacks                      LUT memory    64 x 9 and 64 x 16
================================= ============= ===========================================

The unit uses seven block RAMs against the plan's twelve (four for the builder, eight for the parser and scheduler) and no multiplier. Synthesized alone, the blocks take these LUT4 sites (a carry cell counts as two, a 16 x 4 LUT memory as four):

================================= =========== ======== =========== ======
Block                             LUT4 sites  FF       Block RAMs  Plan
================================= =========== ======== =========== ======
``table_builder`` with alias      1,990       669      4           3,000
``control_parser``                1,185       706      0           4,000
``control_scheduler``             3,913       2,027    2
================================= =========== ======== =========== ======

The scheduler row is from a58d7f5 (``make synth-units``), with the acknowledgement counts, and the whole unit then takes 7,469 LUT4 sites and 3,863 flip-flops. The parser and scheduler together are about 27% over the plan's 4,000 LUTs. Most of the scheduler's logic is its eight images' 16-bit counters (now four of them) and the 8-to-1 multiplexers that read per-image fields in the pick, refill, build and retire steps. Timing is in the control unit's out-of-context run record.

Verification
~~~~~~~~~~~~

The unit testbench (``make -C sim/control test``) runs every committed case in Verilator against a behavioral SDRAM side and four behavioral engines. The SDRAM side places the codestreams in the ring (the first one across the ring's wrap), serves reader 24 with random gaps and stalls, and answers both abort handshakes. The engines accept assignments, end each segment after a random delay with the model's result and code, and keep what the table port writes into each bank. A behavioral link side, on its own 150 MHz clock, queues one beat for every segment end and gives it after a random delay of up to 1,500 link cycles, in queue order. About every 3,000 link cycles it also gives a stray beat with a number that no listed image and none of the next four images holds, chosen eight away from a listed number where it can be, because a compare on three bits would take it. The testbench checks:

- every bank that a segment is assigned to, against the ``tables`` dump of the model, entry by entry, with the link image number checked against intake order since time zero;
- no table write to a bank while a slot of that engine holds a segment of it;
- segments of each image assigned in table order, with the fields and read request of the table, and the request moving in the same cycle as its assignment;
- no assignment of a newer image while an older image has one of its first 64 segments waiting in the same engine's other bank;
- opened before any assignment, exactly one done event per image with the model's mask, and a release only after every segment ended;
- no done event without bit 14 before control has taken a beat of the image for every segment, and never more than eight images between the opened event and the release;
- ``control_counters`` at the end of each run against the ends with result 1 or 2 that the engines gave since the last engine reset, and, in runs without a reset, against the model's count of such segments in the images without an image error;
- a codestream of under 32 bytes between two good images, whose ``TRUNCATED`` result is given in the cycle that takes its job and must reach its own image, not the one parsed before it;
- each reset in mid-traffic with busy slots (engine reset also during a table load): the abort request from reset until acknowledged, no request before the acknowledgement, aborted events and an acknowledge only with every slot idle for the memory abort, and correct decoding of the images sent afterward;
- the engine reset with stale beats: one beat for every segment handed out to a listed image and not yet queued is queued at the reset with a delay of up to 6,000 link cycles, and every later beat waits behind them, as the link sends them first;
- the memory reset while an image waits for acknowledgement, with the link held still for the whole abort, which must end without a beat;
- a link reset of 20 link cycles while an image waits for acknowledgement: every image listed at the reset and retired more than 10 cycles after it must have bit 14, and no image taken more than 8 cycles after it may have it;
- the link held still for 150,000 cycles in mid-traffic, during which the list must fill to eight images, and every image done once it moves again.

The run also covers every image error code (1 to 7 and 15) and replays one case with a single alias bit changed in the expected tables, which must fail.

================================================================ =====================================
Run                                                              Result
================================================================ =====================================
28 committed cases, two seeds each                               pass
35 codestreams in a row: no reset, engine reset, engine reset    pass
during a table load, memory reset, link reset, link held
still, three seeds each
20-byte codestream between two images, two seeds                 pass
65,535 segments; exactly 8 MiB, stored as length 0               pass
24 free slots, no stalls                                         first 24 assignments in 161 cycles
one alias bit changed in the expected tables                     caught
result 1 left out of the segment error counter (planted in RTL)  caught (``end_state``)
retire without acknowledgements (planted in RTL)                 caught (``groups_24``)
touched image retired without bit 14 (planted in RTL)            caught (link reset)
beat matched on three bits of the number (planted in RTL)        caught (35 codestreams, stray beats)
link image number cleared by the engine reset (planted in RTL)   caught (engine reset, stale beat)
drain waits for acknowledgements (planted in RTL)                caught (memory reset, time-out)
intake without a free tag (planted in RTL)                       caught (link held still)
================================================================ =====================================

The engines and the SDRAM side are behavioral models here. The unit has not yet run against the real engine and SDRAM units, and its line coverage has not been measured on its own.

Changes to the unit interfaces
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The image release handshake is placed in the ``sdram`` unit, on its read side like every crossing FIFO, and the control unit drives its source side (``release_valid``, ``release_ready``, ``release_base``) in the engine domain.
- The per-engine assignment fields are one shared bus, and only ``assign_valid`` and ``assign_ready`` are per engine.
- The image settings word is written at table address 0.
- ``done_bank`` and ``done_tag`` are not used, because the unit keeps its own record of each slot's tag and bank and takes the mask bit from ``done_code``. ``done_result`` only feeds the segment error counter.
- ``assign_valid`` and the slot's ``request_valid`` are withdrawn without a transfer when a memory abort starts, because the request FIFO is being flushed and the assignment could not complete.
- The unit takes ``link_clock``, ``link_reset`` and the acknowledged-segment stream of ``link_core`` (``acked_valid``, ``acked_ready``, ``acked_image``), and gives ``control_counters``.
