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
``table_*``              out   58      engine    write, bank (one bit per engine), select, address, data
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

A load writes every engine that lacks the image and has a free bank, each into its own free bank (bank 0 when both are free), because the table write port carries one bank bit per engine. The port can take one word a cycle, so loading an engine costs a whole job however the job is shared, and we therefore make one job serve all four engines:

- A load waits until every engine that lacks the image has a free bank.
- It starts at once when an engine with a free bank has no other work, that is, no ready bank of an image with segments still to hand out and no bank loading.
- While the oldest image with a load to do waits, no younger image is loaded, so that it cannot take the banks the older one waits for.

An engine that frees a bank later than the others, while the image still has segments waiting, is loaded by another job, with the section read from SDRAM again unless the builder's buffer still holds that image's section. A load that fails frees its banks. A finished load turns them ready, and the release rule frees them again at once if the image was handed out completely meanwhile. The scan sees an image's waiting flag three cycles after its last segment has moved. A load of that image would then write banks that are freed at once, so it is held off from the assignment's compose step until three cycles after the segment moved. An engine that has run out of work is still loaded with a small image that the other engines hold, even when the image's last segments go elsewhere. The 35-image sequence has two such loads on each of two of its three seeds.

Table builder
~~~~~~~~~~~~~

The builder copies the section (``E`` bytes) from SDRAM into a 2,048-word buffer (four block RAMs) and decodes it from the buffer, so the control reader is free during most of the decode. The decode starts as soon as the first word has landed and never reads a word that has not. The copy delivers up to a word a cycle in reads of 512 bytes, while a word lasts the decode at least three and a half cycles (13 bits a cycle at most, and the merge). After the first read the copy therefore stays ahead unless a later read waits longer than the decode of 512 bytes, about 450 cycles at the least, so only the latency of the first read shows. A job that fails before its copy is over still waits for the rest of its words before the builder takes the next job. The buffer keeps the tag of its image and is dropped when that tag retires, also when the tag retires during the copy.

The decoder reads from a 44-bit bit buffer whose bit 0 is always the next section bit. A field is read straight from the buffer's low 13 bits in one cycle, an explicit symbol's length code and extra bits together, and the buffer then shifts right by the field's width. A word from the section buffer is merged at the fill level once fewer than 13 bits are left, in a cycle that reads no field, which costs one cycle for every 32 bits read. We chose this over a word window with a bit offset, because there the 32-to-1 extractor, the length decode and the offset adder form one loop that does not close at 120 MHz without wide LUTs. A hybrid-uint configuration is checked in the cycle after it is read.

The decoder checks every rule of the entropy-code section in the model's order and stops at the first error. A field is consumed whether or not it passes, because a failed check ends the job. The image settings (address 0) and the cluster map are written first. Each cluster's settings are written when they are read, and its 64 alias entries follow while the next cluster is read, so one cluster's entries can interleave with the next cluster's settings. Alias entries take the port first, and a settings word waits in a register for a free cycle. Addresses and data are those of the unit interfaces.

The alias builder follows the format's algorithm with two stacks, and keeps two sets of stacks so that one cluster is classified while the one before is paired. The top of each stack being paired is held in registers and the rest in LUT memories. Pairing only pops, or pops and pushes onto the same top, so the memories are written during classification alone. Below the top an entry's cutoff still equals its frequency, so the underfull memory keeps the index and a 3-bit frequency and the overfull memory the index and a 10-bit frequency.

The decoder classifies the symbols only up to the last one that the distribution codes: ``n`` symbols for flat and explicit kinds, ``s + 1`` for a single symbol. The symbols above have frequency 0 and were pushed last in the format's algorithm, so they sit on top of the underfull stack as a run, and the pairing pops them from a counter. Every bucket's entry is written by the pairing, one a cycle:

- the underfull bucket of each pairing step, with its right symbol and offset,
- an overfull bucket that a step leaves at exactly 8, in the next cycle,
- the buckets of frequency 8, from a third stack, once no step is left.

Every bucket is written exactly once, so pairing a valid distribution takes 64 write cycles, plus a cycle that loads the stack tops and one that ends it. A cluster decodes in ``n + 7`` cycles (configuration, its check, kind, count, flat table, ``n`` symbols, sum check, set hand-over) plus its merges. Cluster ``c + 1`` decodes while cluster ``c`` pairs, so each cluster costs the longer of the two. For ``N`` clusters and ``C = 143 P + 1`` contexts a job takes these cycles:

=================================== ===============================================================
Part                                Cycles
=================================== ===============================================================
start, first word                   4, plus the latency ``L`` of the first 512-byte read
LZ77 settings, image settings       4
cluster map                         ``C`` (at most 430), plus ``6 C / 32`` merges
each cluster                        the longer of 66 (pairing) and ``n + 7`` plus its merges
last cluster's pairing, finish      about 70
=================================== ===============================================================

Two sections bound the figure:

- A sparse 24-group image (768 x 512, 3 planes, mostly empty blocks) codes 36 clusters whose alphabets have at most 11 symbols, in a section of 536 bytes. Every cluster is bound by its pairing, so the job takes about ``430 + 81 + 36 x 67 + 80``, or 3,000 cycles. The testbench measures 2,963 cycles on average and 3,023 at most (33.6 us at 90 MHz) over six such images in a row. The same run on 144ad5b, before the change, gives about 5,800 cycles an image.
- The longest section has 3 planes, LZ77 settings and 36 explicit 64-symbol distributions. The sum of 512 allows at most 7 bits a symbol (64 frequencies of 8), so a cluster reads at most 467 bits and decodes in ``64 + 7 + 15`` cycles. The job takes about ``430 + 81 + 36 x 86 + 70``, or 3,700 cycles, and the testbench measures 3,754 cycles (41.7 us) on such a section.

The port needs ``1 + C + 65 N`` writes, 2,771 for 3 planes and 36 clusters, so the sparse section's job uses it in 92% of its cycles. A shorter job would need a wider table port into the engines.

With two banks per engine, the tables of image ``k + 2`` load while the engines decode image ``k + 1``. The load starts once every engine has released image ``k``, which is when the last segment of ``k`` ends, and it must be done before the first slot runs out of segments of ``k + 1``. That happens up to one segment time ``t`` before ``k + 1`` ends, so an image of ``T`` tokens keeps the engines busy at 340 M tokens/s when

``B + L + t <= T / 340 M``

where ``B`` is the job time. A segment of ``m`` tokens takes ``t = 6 m / 90 MHz`` on its slot. For a sparse image with the section above (``B`` = 33.6 us) and 256-token segments (``t`` = 17.1 us) this gives ``T >= 17,200`` tokens plus 340 tokens for every microsecond of ``L``, and 11,400 tokens when segments are short. A 24-group image of 18,432 tokens therefore keeps up with 3.5 us of margin at the worst phase of its slots. Before the change, ``B`` was about 64.7 us and the same bound was 27,800 tokens. For the longest section the bound is 20,000 tokens.

The first read's latency ``L`` is not hidden. It is tens of cycles in the testbench, and at the top level it is the wait of the control reader behind the other readers' bursts, which is short while sparse images leave most readers idle. Reading the next image's section while the builder waits for banks would hide it, and is not done.

At the top level, 24 sparse 24-group images of 20,097 to 26,122 tokens with 36-cluster sections (``sim/control/make_sparse_rate.py``) come out at 343.2 M tokens/s at e9755fb, every token matching the model, against 266.6 M tokens/s at 144ad5b (the top-level rate run record of the table builder). The link is then busy in 99.6% of the run, so the link's frames, not the builder, set that figure. Sparser planes, whose last frames carry few tokens, are limited by the link before the builder.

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
alias stacks, two sets            LUT memory    128 x 9, 128 x 16 and 128 x 6
================================= ============= ===========================================

The unit uses seven block RAMs against the plan's twelve (four for the builder, eight for the parser and scheduler) and no multiplier. Synthesized alone, the blocks take these LUT4 sites (a carry cell counts as two, a 16 x 4 LUT memory as four):

================================= =========== ======== =========== ======
Block                             LUT4 sites  FF       Block RAMs  Plan
================================= =========== ======== =========== ======
``table_builder`` with alias      2,696       842      4           3,000
``control_parser``                1,185       706      0           4,000
``control_scheduler``             3,913       2,027    2
================================= =========== ======== =========== ======

The builder row is from e9755fb and the scheduler row from a58d7f5 (``make synth-units``, with the acknowledgement counts), each before the other change was merged; the merged unit has not been synthesized alone. At a58d7f5 the whole unit took 7,469 LUT4 sites and 3,863 flip-flops. The second set of alias stacks and the copy overlap added about 700 LUT4 sites to the builder. The parser and scheduler together are about 27% over the plan's 4,000 LUTs. Most of the scheduler's logic is its eight images' 16-bit counters (now four of them) and the 8-to-1 multiplexers that read per-image fields in the pick, refill, build and retire steps. Timing is in the control unit's out-of-context run record.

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
- every load job against the testbench's own model of the bank release rule: the job writes every engine that lacks the image and has had a free bank for 16 cycles, while the image has segments to hand out, never into a bank in use, and each written engine exactly as many times as the model's dump has writes.

Each run prints the builder's cycles per job (from the job's start to its result), the longest job and the most loads any one image needed.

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
longest section (3 planes, LZ77, 36 explicit 64-symbol clusters) pass, 3,754 cycles a job
six sparse 24-group images in a row (36 clusters, 536-byte       pass, 2,963 cycles a job on average,
section, segment delays about as long as their tokens take)      3,023 at most, one load an image
case basic with engine 3 left out of every load (planted in a    caught: load of image 0 leaves out
copy of the scheduler)                                           engine 3
case basic with engine 1's cluster settings writes dropped       caught: engine 1 written 2,735 times,
(planted in a copy of the builder)                               model has 2,771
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
