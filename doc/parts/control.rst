Control
-------

The control unit runs in the engine domain. It takes complete images from the SDRAM side in ring order, checks each image's header and segment table through the control reader, decodes the entropy-code section into alias tables, writes them into free table banks of the engines, and hands segments to free engine slots in table order. It counts segment ends per image, sends the opened and done events, and releases each image's ring space once the image is finished.

The unit is built from five modules:

- ``control_unit``, the top level, with the two crossing FIFOs, the abort handshakes and the request port that the scheduler and the control reader share.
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
======================== ===== ======= ========= ===================================================

Image flow
~~~~~~~~~~

An image is taken from the complete-image FIFO when the next tag in rotation is free, the parser is idle and the status port can take the opened event. Tags are handed out in rotation, so the in-flight images are ordered by age from the next free tag onward, and the tag of the oldest image is always the next one to be handed out. The image also gets the next 4-bit link image number. Up to eight images are in flight.

=============== ================================================================
Image state     Meaning
=============== ================================================================
free            tag unused
parsing         header and segment table being read and checked
section check   segment table failed; the section is decoded once for its code
ready           tables may be loaded and segments handed out
retire          done event and release pending
=============== ================================================================

The parser reads the 32-byte header and checks it in the order of the format: a stored length below 32 bytes gives ``TRUNCATED`` without a read, then ``BAD_MAGIC``, every field range and ``D0 + 4 <= L <= 8,388,608`` (``BAD_HEADER``), and ``L`` against the stored length (``TRUNCATED``). The stored length arrives modulo 2^23, so a stored 0 is taken as 8,388,608. The parser then reads the whole segment table in chunks of 64 entries and checks every entry. The first 64 entries also go into the image's staging area. The image becomes ready only when the last entry has passed and the last segment ends exactly at ``L``.

Section errors take precedence over table errors in the format, but the section is decoded only when tables are loaded. An image whose table fails therefore goes to the section check state, where the builder decodes its section once without writing any bank. The image reports the section's code if there is one, and ``BAD_SEGMENT_TABLE`` otherwise.

An image is finished when every segment has been handed out and has ended, and no bank holds or is loading its tables. The retire sequence then sends the done event with the image's mask and the release of its base address, and frees the tag. An image that failed its header, table or section checks is retired the same way at once, with the mask of its image error.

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

Status events and release
~~~~~~~~~~~~~~~~~~~~~~~~~

One status register serves the opened event at intake, the done event at retire and the aborted events of a memory abort. The done event and the release are offered in the same cycle, and the tag is freed once the release has moved.

Resets
~~~~~~

Control registers take ``engine_reset`` synchronously. The top level's reset synchronizer holds it for at least two edges, so every register is reset. The ``engine_abort_request`` flop is set asynchronously, so it is high from the first moment of the reset. ``done_ready`` is forced low during the reset.

Engine-domain reset. After the reset, ``engine_abort_request`` stays high until the synchronized ``engine_abort_ack`` is seen, and the unit waits for the acknowledge to fall before it issues any request or takes any image. Complete images that arrive while the request is high were sent before the abort, so the SDRAM side reports them aborted and the unit drops them. Words in the control reader FIFO are dropped too, because no request of the unit is outstanding.

SDRAM-domain reset. The synchronized ``memory_abort_request`` starts the abort sequence:

============ ===================================================================================
Step         Work
============ ===================================================================================
drain        parser and builder held clear, pending assignment and port withdrawn, every ``done_ready`` still taken in turn; wait until every slot of ours has ended, every ``slot_busy`` bit is low and any retire in progress has finished
report       an aborted event (payload: the image's mask with bit 14 set) for every image in the list
clear        image list, banks, staging counts and scheduler cleared
acknowledge  ``memory_abort_ack`` high until the request falls
============ ===================================================================================

The engines end their segments on their own, because the SDRAM reset flushes their fetch FIFOs. The unit waits for the engines' signals rather than assuming it. Assignments stop as soon as the request is seen. One that moved in the two cycles before goes to a slot whose fetch FIFO is still flushing, so that slot ends as well. Images still in the complete-image FIFO are flushed with it and are never seen here. The host unit closes them, because it marks every open image aborted when the SDRAM side's ready falls.

Memories and logic
~~~~~~~~~~~~~~~~~~

================================= ============= ===========================================
Memory                            Blocks        Organization
================================= ============= ===========================================
control reader FIFO               1             512 x 36, dual-clock
complete-image FIFO               LUT memory    16 x 64, dual-clock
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
``control_scheduler``             3,423       1,858    2
================================= =========== ======== =========== ======

The builder and scheduler figures are from e9755fb, the parser's from before. The second set of alias stacks and the copy overlap added about 700 LUT4 sites to the builder. The parser and scheduler together are about 15% over the plan's 4,000 LUTs. Most of the scheduler's logic is its eight images' 16-bit counters and the 8-to-1 multiplexers that read per-image fields in the pick, refill, build and retire steps. Timing is in the control unit's out-of-context run record.

Verification
~~~~~~~~~~~~

The unit testbench (``make -C sim/control test``) runs every committed case in Verilator against a behavioral SDRAM side and four behavioral engines. The SDRAM side places the codestreams in the ring (the first one across the ring's wrap), serves reader 24 with random gaps and stalls, and answers both abort handshakes. The engines accept assignments, end each segment after a random delay with the model's result and code, and keep what the table port writes into each bank. The testbench checks:

- every bank that a segment is assigned to, against the ``tables`` dump of the model, entry by entry, with the link image number checked against intake order;
- no table write to a bank while a slot of that engine holds a segment of it;
- segments of each image assigned in table order, with the fields and read request of the table, and the request moving in the same cycle as its assignment;
- no assignment of a newer image while an older image has one of its first 64 segments waiting in the same engine's other bank;
- opened before any assignment, exactly one done event per image with the model's mask, and a release only after every segment ended;
- a codestream of under 32 bytes between two good images, whose ``TRUNCATED`` result is given in the cycle that takes its job and must reach its own image, not the one parsed before it;
- each reset in mid-traffic with busy slots (engine reset also during a table load): the abort request from reset until acknowledged, no request before the acknowledgement, aborted events and an acknowledge only with every slot idle for the memory abort, and correct decoding of the images sent afterward;
- every load job against the testbench's own model of the bank release rule: the job writes every engine that lacks the image and has had a free bank for 16 cycles, while the image has segments to hand out, never into a bank in use, and each written engine exactly as many times as the model's dump has writes.

Each run prints the builder's cycles per job (from the job's start to its result), the longest job and the most loads any one image needed.

The run also covers every image error code (1 to 7 and 15) and replays one case with a single alias bit changed in the expected tables, which must fail.

================================================================ =====================================
Run                                                              Result
================================================================ =====================================
28 committed cases, two seeds each                               pass
35 codestreams in a row: no reset, engine reset, engine reset    pass
during a table load, memory reset, three seeds each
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
================================================================ =====================================

The engines and the SDRAM side are behavioral models here. The unit has not yet run against the real engine and SDRAM units, and its line coverage has not been measured on its own.

Changes to the unit interfaces
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The image release handshake is placed in the ``sdram`` unit, on its read side like every crossing FIFO, and the control unit drives its source side (``release_valid``, ``release_ready``, ``release_base``) in the engine domain.
- The per-engine assignment fields are one shared bus, and only ``assign_valid`` and ``assign_ready`` are per engine.
- The image settings word is written at table address 0.
- ``done_bank``, ``done_tag`` and ``done_result`` are not used, because the unit keeps its own record of each slot's tag and bank and takes the mask bit from ``done_code``.
- ``assign_valid`` and the slot's ``request_valid`` are withdrawn without a transfer when a memory abort starts, because the request FIFO is being flushed and the assignment could not complete.
