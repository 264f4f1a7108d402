Control
-------

The control unit runs in the engine domain. It takes complete images from the SDRAM side in ring order, checks each image's header and segment table through the control reader, decodes the entropy-code section into alias tables, writes them into free table banks of the engines, and hands segments to free engine slots in table order. It counts segment ends and the link's acknowledgements per image, sends the opened, done and aborted events, and releases each image's ring space once the image is finished.

The unit is built from five modules:

- ``control_unit``, the top level, with the three crossing FIFOs, the abort handshakes, the link reset synchronizer, the segment error counter and the request port that the scheduler and the control reader share.
- ``control_parser``, which owns the control reader and runs header checks, segment table checks, staging refills and section reads.
- ``control_scheduler``, which keeps the image list, the table banks, the slots and the staging memory, and assigns segments.
- ``table_builder``, which copies the entropy-code section into a local buffer and decodes it.
- ``alias_builder``, which builds one cluster's 64-entry alias table.

Ports
~~~~~

Every port is in the engine domain unless the table says otherwise. The four engines share one assignment bus with a valid and ready per engine, and per-engine arrays are packed with engine 0 in the low bits. The unit interfaces give the rules of each stream.

======================== ===== ======= ========= ===================================================
Port                     Dir   Width   Domain    Use
======================== ===== ======= ========= ===================================================
``engine_clock``         in    1       engine    90 MHz
``engine_reset``         in    1       engine
``sdram_clock``          in    1       sdram     write side of the two crossing FIFOs
``sdram_reset``          in    1       sdram     flushes the two crossing FIFOs
``link_clock``           in    1       link      write side of the acknowledged-segment FIFO
``link_reset``           in    1       link      flushes that FIFO, marks images with segments out touched
``acked_valid``          in    1       link      acknowledged segment beat
``acked_ready``          out   1       link      FIFO write ready, low while full or flushing
``acked_image``          in    4       link      link image number of the beat
``acked_segment``        in    16      link      segment index of the beat
``acked_fence``          in    1       link      the beat answers a fence request
``fence_request``        out   1       engine    level to the link, from a register (Number fence)
``ring_purge``           out   1       engine    to every engine's output rings, high while the memory abort request is seen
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

An image is taken from the complete-image FIFO when the next tag in rotation is free, the parser is idle and the status port can take the opened event. Tags are handed out in rotation, so the in-flight images are ordered by age from the next free tag onward. Up to eight images are in flight. An image that passes its checks later takes a 4-bit link image number (Link acknowledgements).

=============== ================================================================
Image state     Meaning
=============== ================================================================
free            tag unused
parsing         header and segment table being read and checked
section check   segment table failed; the section is decoded once for its code
ready           tables may be loaded, segments handed out and acknowledgements counted
retire          done or aborted event and release pending
=============== ================================================================

The parser reads the 32-byte header and checks it in the order of the format: a stored length below 32 bytes gives ``TRUNCATED`` without a read, then ``BAD_MAGIC``, every field range and ``D0 + 4 <= L <= 8,388,608`` (``BAD_HEADER``), and ``L`` against the stored length (``TRUNCATED``). The stored length arrives modulo 2^23, so a stored 0 is taken as 8,388,608. The parser then reads the whole segment table in chunks of 64 entries and checks every entry. The first 64 entries also go into the image's staging area. The image becomes ready only when the last entry has passed and the last segment ends exactly at ``L``.

Section errors take precedence over table errors in the format, but the section is decoded only when tables are loaded. An image whose table fails therefore goes to the section check state, where the builder decodes its section once without writing any bank, and reports the section's code if there is one and ``BAD_SEGMENT_TABLE`` otherwise.

An image is finished when every segment has been handed out and has ended, no bank holds or is loading its tables, and either the receiver has acknowledged every segment or a link-domain reset has touched the image. The bank clause is needed because the tag is reused at the next intake, and a bank of the old image would serve the new one. The retire sequence sends the done event with the image's mask and the release of its base address, and frees the tag. A touched image is retired with the aborted event instead, whose payload is its mask with the ``ABORTED`` bit (bit 14) set. An image that failed its header, table or section checks has sent no frame and holds no link image number, so it is retired at once with the done event and the mask of its image error, and is never touched.

Control reader
~~~~~~~~~~~~~~

The parser owns reader 24. It keeps one request outstanding, and its owner takes every word up to the word marked last, one word a cycle. Requests are served in this order:

1. Staging refills, because an engine slot may be waiting for them.
2. Section reads for the builder, 512 bytes at a time.
3. The parse job: the header, or the next chunk of 64 table entries (768 bytes).

Each request is bounded, so a refill waits for at most one other request to drain. Words that arrive with no request outstanding are dropped (bursts of a read cancelled by a reset).

Staging and assignment
~~~~~~~~~~~~~~~~~~~~~~

The staging memory holds 64 entries per tag (512 x 65 bits, two block RAMs). An entry holds the offset, the size minus one, gx, gy, the plane, the first row and the rows minus one. When an image has at most 32 staged entries and unread table entries left, a refill of up to 32 entries is requested, so a refill never overwrites an entry still to be handed out. An image of at most 64 segments is never read again after its check.

The scheduler visits the engines in turn. For the visited engine it picks the lowest free slot (not reported busy and holding no segment of ours) and a bank in ready state whose image has a staged entry, the older image first. The assignment then takes these steps:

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

An assignment takes seven cycles when both readies are high, nine times the rate of one every 64 cycles that 24 busy slots on small segments need. A refill of 32 entries must land within the 2,048 cycles that the 32 staged entries last at that rate, and it waits for at most one other control read (768 bytes) and its own 384 bytes.

Segment ends are taken one a cycle, with ``done_ready`` passed from engine to engine, so an end waits at most three cycles. The scheduler uses the slot's own record of tag and bank, and adds the end's code to the image's mask.

An end is counted two cycles after its beat. The first cycle reads the slot's record and decodes its tag into a one-hot image select (``end_count``, and ``end_mark`` for an end with a code) with the code's mask bit. In the second each image's end count and mask step on their own select flop, and the slot and its bank count are released. Readers of the count rely on this timing:

- the finished test needs the end count equal to the segment count, and the last end's count still lands in the cycle that releases its slot and its bank's count of active segments;
- the retire reads the mask in its lookup cycle, after a decision made on that count, and no end of the image is left to come;
- the abort drain waits until no slot is held and both end stages are empty, and ``end_count`` is only set in the second stage.

The end counts and masks take no reset. The intake clears both before a tag is listed, and only a listed image's count and mask are read, which keeps the control reset out of their enables.

Table banks
~~~~~~~~~~~

Each engine has two banks, each free, loading (owned by the builder for a tag) or ready (holding a tag's tables). A bank in ready state goes back to free when its image has no segment left to hand out and no slot of that engine holds a segment of that bank.

When the builder is idle, a scan visits the tags from the oldest and starts the first job it finds:

- a section check, for an image in that state, which writes no bank;
- a load, for a ready image that still has segments to hand out and that some engine has no bank for, while that engine has a free bank.

A load writes every engine that lacks the image and has a free bank, each into its own free bank (bank 0 when both are free), because the table write port carries one bank bit per engine. Loading an engine costs a whole job however the job is shared, so one job serves all four engines:

- A load waits until every engine that lacks the image has a free bank.
- It starts at once when an engine with a free bank has no other work, that is, no ready bank of an image with segments still to hand out and no bank loading.
- While the oldest image with a load to do waits, no younger image is loaded, so that it cannot take the banks the older one waits for.

An engine that frees a bank later, while the image still has segments waiting, is loaded by another job, with the section read from SDRAM again unless the builder's buffer still holds it. A load that fails frees its banks. A finished load turns them ready, and the release rule frees them at once if the image was handed out completely meanwhile. The scan sees an image's waiting flag three cycles after its last segment has moved, so a load of that image is held off from the assignment's compose step until three cycles after the segment moved. An engine that has run out of work is still loaded with a small image that the other engines hold, even when the image's last segments go elsewhere.

Table builder
~~~~~~~~~~~~~

The builder copies the section (``E`` bytes) from SDRAM into a 2,048-word buffer (four block RAMs) and decodes it from the buffer, so the control reader is free during most of the decode. The decode starts as soon as the first word has landed and never reads a word that has not. The copy delivers up to a word a cycle in reads of 512 bytes, while the decode takes at least three and a half cycles a word, so after the first read the copy stays ahead unless a read waits longer than about 450 cycles. A job that fails before its copy is over still waits for the rest of its words. The buffer keeps the tag of its image and is dropped when that tag retires, also during the copy.

The decoder reads from a 44-bit bit buffer whose bit 0 is always the next section bit. A field is read from the buffer's low 13 bits in one cycle (an explicit symbol's length code and extra bits together), and the buffer then shifts right by the field's width. A word from the section buffer is merged at the fill level once fewer than 13 bits are left, in a cycle that reads no field, which costs one cycle for every 32 bits read. The cluster map is the exception. Its fields are 6 bits wide, so a map field is read once 6 bits are left, and in a merge cycle the merged buffer is shifted by 6. The map has its own state flag, so the state decode stays out of the field test. A word window with a bit offset is avoided because its extractor, length decode and offset adder form a loop that does not close at 120 MHz without wide LUTs. A hybrid-uint configuration is checked in the cycle after it is read.

The decoder checks every rule of the entropy-code section in the model's order and stops at the first error. The image settings (address 0) and the cluster map are written first. Each cluster's settings are written when they are read, and its 64 alias entries follow while the next cluster is read. Alias entries take the port first, and a settings word waits in a register for a free cycle. Addresses and data are those of the unit interfaces.

The alias builder follows the format's algorithm with two stacks, and keeps two sets so that one cluster is classified while the one before is paired. The top of each stack being paired is held in registers and the rest in LUT memories, which are written during classification alone, because pairing only pops, or pops and pushes onto the same top. Below the top an entry's cutoff equals its frequency, so the underfull memory keeps the index and a 3-bit frequency and the overfull memory the index and a 10-bit frequency.

The decoder classifies the symbols only up to the last one that the distribution codes (``n`` for flat and explicit kinds, ``s + 1`` for a single symbol). The symbols above have frequency 0 and sit on top of the underfull stack as a run, which the pairing pops from a counter. Every bucket's entry is written by the pairing, one a cycle:

- the underfull bucket of each pairing step, with its right symbol and offset,
- an overfull bucket that a step leaves at exactly 8, in the next cycle,
- the buckets of frequency 8, from a third stack, once no step is left.

Every bucket is written exactly once. The pairing counts the buckets it writes and releases its set in the cycle that writes the 64th, so the next set loads in the cycle after. A cluster therefore pairs in 65 cycles, and its load cycle, which writes no entry, is the free cycle that the next cluster's settings word takes. That is the port's own rate of 65 writes a cluster. A set that runs out of stack entries before its 64th bucket still ends when no step is left, which only a bad sum can cause. A cluster decodes in ``n + 7`` cycles plus its merges, and cluster ``c + 1`` decodes while cluster ``c`` pairs. For ``N`` clusters and ``C = 143 P + 1`` contexts a job takes these cycles:

=================================== ===============================================================
Part                                Cycles
=================================== ===============================================================
start to the first word             the latency ``L`` of the first 512-byte read
LZ77 settings, image settings       4 after the first word with LZ77 settings, else within ``L``
cluster map                         ``C``, plus 4 for the first word
first cluster                       ``n + 7`` plus its merges, with no pairing beside it
each further cluster                the longer of 65 (pairing) and ``n + 7`` plus its merges
last cluster's pairing, finish      68
=================================== ===============================================================

Two sections bound the job time ``B``:

- A sparse 24-group image (768 x 512, 3 planes, mostly empty blocks) codes 36 clusters whose alphabets have at most 11 symbols, in a section of 536 bytes. Every cluster after the first is bound by its pairing, so the job takes ``434 + 12 + 35 x 65 + 68``, or 2,789 cycles (31.0 us at 90 MHz) from the first word.
- The longest section has 3 planes, LZ77 settings and 36 explicit 64-symbol distributions. The sum of 512 allows at most 7 bits a symbol, so a cluster reads at most 467 bits and decodes in ``64 + 7 + 15`` cycles. The job takes 3,519 cycles from the first word.

Both figures were measured at 1f6fbc4 in the control testbench and are recorded with the cycles before that change in the control unit's out-of-context run record (run 25). The port needs ``1 + C + 65 N`` writes, 2,771 for 3 planes and 36 clusters, so the sparse section's job leaves it idle for 18 cycles after the first word, 12 of them while the first cluster decodes.

With two banks per engine, the tables of image ``k + 2`` load while the engines decode image ``k + 1``. The load starts once the last segment of ``k`` ends and must be done before the first slot runs out of segments of ``k + 1``, up to one segment time ``t`` before ``k + 1`` ends. An image of ``T`` tokens therefore keeps the engines busy at 340 M tokens/s when

``B + L + t <= T / 340 M``

where ``L`` is the first read's latency and a segment of ``m`` tokens takes ``t = 6 m / 90 MHz``. For the sparse section and 256-token segments (``t`` = 17.1 us) this gives ``T >= 16,340`` tokens plus 340 tokens for every microsecond of ``L``, and 10,540 tokens when segments are short, so a 24-group image of 18,432 tokens keeps up with 6.1 us left for ``L`` at the worst phase of its slots. For the longest section the bound is 19,100 tokens.

``L`` is not hidden. It is the control reader's wait behind the other readers' bursts, short while sparse images leave most readers idle, and behind the parser's own request. The reader serves one request at a time, so a section read that comes while a 64-entry segment-table read (768 bytes) is served waits for all of it. In the control testbench, whose reader delivers a word every second SDRAM cycle, the first word then comes 429 cycles (4.8 us) after the start, against 20 to 65 cycles when the reader is free. Reading the next image's section while the builder waits for banks would hide ``L``, and is not done. Holding the parser's reads while a ready image has its first load to do brings the first word to 21 to 66 cycles in every job of the budget runs. It was reverted because the upgrade build's control unit then missed 120 MHz out of context on two of five seeds (control unit's out-of-context run record, run 26).

The top-level rate of sparse 36-cluster images (``sim/control/make_sparse_rate.py``) is in the top-level rate run record of the table builder. There the link, not the builder, sets the rate.

Shipping and upgrade builds
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The image for the flash's upgrade slot is built from the same sources with the parameter ``UPGRADE_SLOT`` set to 1 on ``diskos_top`` (``make synth-upgrade``). The parameter passes down to the host, control and engine units, and nothing else differs between the builds. The shipping build (``UPGRADE_SLOT`` 0) accepts profile 0 only and rejects a profile-1 header with ``BAD_HEADER``. The upgrade build decodes both profiles, with these limits:

======= ========== ==================== ===========================
Profile Clusters   Contexts ``C``       Map offsets of a plane
======= ========== ==================== ===========================
0       1 to 36    ``143 P + 1``        0 to 14, 128 to 255
1       1 to 40    ``157 P + 2``        0 to 14, 16 to 29, 128 to 255
======= ========== ==================== ===========================

The parser checks the cluster count against the header's own profile, so a profile-0 image of 37 clusters still fails in the upgrade build. Each image keeps its profile bit in the image list. The builder reads ``C`` map entries for that profile, sets bit 9 of each map write address and bit 24 of the image settings word to the profile, and the engines keep the bit per bank (engine part, Contexts and the cluster map). Every other width already holds the upgrade's counts: a cluster index is 6 bits, the context counter 9 bits (472 at most) and an alias bank holds 40 clusters. In the shipping build the profile bits are constant zero, and synthesis removes them.

A profile-1 job takes longer. In the upgrade build's control testbench (``make -C sim/control upgrade-budget``, at 1f6fbc4) the sparse 24-group section of 40 clusters takes ``477 + 12 + 39 x 65 + 68``, or 3,092 cycles (34.4 us) from the first word, 18 more than the port's 3,074 writes, and the longest section (3 planes, LZ77, 40 explicit 64-symbol clusters) takes 3,906. With 256-token segments a sparse profile-1 image needs 17,480 tokens plus 340 for every microsecond of ``L`` to keep the engines at 340 M tokens/s, against 16,340 for profile 0. A section read that waits behind a segment-table read (``L`` of 4.8 us) raises this to 19,100 tokens, so an 18,000-token image is then 3.2 us short.

Link acknowledgements
~~~~~~~~~~~~~~~~~~~~~

An image is reported done only once its tokens are safe at the receiver, because until then a link-domain reset can still lose frames in an output ring or the replay buffer. ``link_core`` gives one beat for every acknowledged last or abort frame, with the frame's link image number and segment index (link section, Acknowledged segments). Every segment ends with exactly one such frame, so an image has all its acknowledgements when its count of beats reaches its segment count.

The link image number comes from a 4-bit counter that no reset clears. An image takes the next number at the start of its first table load, which writes it into the image settings word, and later loads use the same number. Numbers are not handed out at intake, because an image that fails its checks sends no frame. The rules are:

- Only a ready image takes a number.
- A first load that fails on the section gives its number back when it ends. The builder runs one job at a time, so no other image has taken a number meanwhile.
- A first load waits while an older ready image has no number, so the numbers follow the intake order of the images that pass every check. The build scan looks at one tag a cycle and could otherwise start a newer image's first load when a bank frees between its looks.
- A first load waits while the counter's number is fenced (Number fence).

The beats cross into the engine domain through a 16 x 21 ``dc_fifo`` whose read side is always ready. A beat is registered as it leaves the FIFO, matched in the next cycle and counted in the cycle after. It matches a listed image that holds its number and has handed out the beat's segment. Segments go out in table order, so that test is a compare of the index with the image's count of handed-out segments. The listed numbers lie within eight consecutive values, so a beat matches at most one image. A beat that matches none is dropped, and a fence answer is never counted.

The link reset enters through a link-domain flop that the reset sets asynchronously and a ``sync_bit``. When the synchronized level rises, every listed image that has at least one segment handed out, or one being issued, is marked touched. A touched image no longer waits for acknowledgements and retires as Image flow gives. An image with no segment handed out has built no frame and is not touched. An image whose retire sequence has already looked it up keeps its event.

The mark and the ring flush in the engines must agree on which segments were cut. Both start from an asynchronously set flop and pass a two-flop synchronizer and one more register, so they land within a cycle of each other, at most five engine cycles after the reset rises. A segment handed out after the mark writes its start entry several cycles later, so it is never cut, and counting the segment being issued adds a cycle of margin. The link reset falls on the second link clock edge after its cause ends (``reset_sync``) and the copy flop one link cycle later, so the level lasts more than two link cycles (13.3 ns), longer than an engine cycle (11.1 ns), and the engine clock always samples it.

A count that reaches or passes the segment count finishes the image. The count holds at 65,535, because an image of 65,535 segments would otherwise wrap to zero on one extra beat. A repeated beat of a segment that the image has handed out still counts, so a copy that arrives before the image's last real beat finishes it one acknowledgement early. The link gives one beat per last or abort frame (link section, Acknowledged segments), so such a copy is not expected in operation.

A touched image shows in the status log as aborted with bit 14 and the codes of its segments (host port section, Status log). Its space is still released, so bit 19 of its entry is set afterward.

Note these cases:

- The host disables the link. No beat arrives, so finished images stay listed with their segments ended and their banks freed, and intake stops when all eight tags are used. Once the link is enabled, the held frames are sent and the images retire in any order. Nothing waits on a resource that the held images keep.
- An SDRAM-domain reset. Images that wait for acknowledgement are reported aborted with the others (Resets), and their numbers are fenced.
- An engine-domain reset. The host unit closes every open image as aborted, including those that wait for acknowledgement. The FIFO is flushed from its read side, and every number is fenced.
- An image whose last beat is still in the FIFO when a link-domain reset flushes it is touched and reported aborted, although the receiver had its frames.
- A touched image that still has segments to hand out goes on decoding them. Their beats arrive after the image may have retired, and its number is fenced when it leaves.

Number fence
^^^^^^^^^^^^

An image that leaves the list with beats still owed can have last frames waiting in a ring or the replay buffer, and a later image holding the same number would count their beats. Control therefore fences the number of every image that leaves through a touched retire or the memory abort's clear while its beat count is below its segment count. The engine-domain reset fences all 16 numbers, because the list it clears is lost, and so does start-up. The link's side of the fence is given in the link section (Number fence).

========== =====================================================================================
State      Work
========== =====================================================================================
idle       waits for a fenced number, then takes every fenced number as the set it covers
holding    64 engine cycles (``FENCE_HOLD``), so every segment end of those images can reach a ring as a finished frame that the link sees
waiting    ``fence_request`` high until a beat with ``acked_fence`` arrives, which unfences the set
guarding   ``fence_request`` low for 16 engine cycles (``FENCE_GUARD``), so the link is idle before the next request
========== =====================================================================================

The answer leaves the link behind every beat of the frames finished at the request and crosses in the same FIFO, so every late beat of a fenced number has been dropped by the time the number is freed. Numbers fenced during a request stay fenced for the next one.

The owed-beat test and the leave event are registered, the numbers to fence are decoded from those registers, and they are applied a cycle later. This keeps the beat-count compare and the 16 decoders out of the path into ``number_fenced``. The counter is at least eight numbers away from any listed image's, so no number that is about to be fenced is handed out in those two cycles.

Apart from the fence after start-up and after each engine-domain reset, which the first image's load waits for, no number is fenced in normal operation.

Status events and release
~~~~~~~~~~~~~~~~~~~~~~~~~

One status register serves the opened event at intake, the done or aborted event at retire and the aborted events of a memory abort. The retire event and the release are offered in the same cycle, and the tag is freed once the release has moved. An intake is not started while a retire is in its lookup or event cycle, because the intake writes the status register a cycle after its decision.

``control_counters`` counts the segment ends whose ``done_result`` is 1 (group-end state mismatch) or 2 (decode error). It steps one cycle after the beat, wraps at 2^32 and is cleared by the engine-domain reset only. Ends with result 3 and image errors are not counted. The host unit reads it as ``SEGMENT_ERRORS`` through its counter snapshot.

Resets
~~~~~~

Control registers take ``engine_reset`` synchronously, held for at least two edges by the top level's synchronizer. The ``engine_abort_request`` flop is set asynchronously, so it is high from the first moment of the reset. ``done_ready`` is forced low during the reset.

Engine-domain reset. ``engine_abort_request`` stays high until the synchronized ``engine_abort_ack`` is seen, and the unit waits for the acknowledge to fall before it issues any request or takes any image. Complete images that arrive while the request is high are dropped (the SDRAM side reports them aborted), and so are words in the control reader FIFO. The acknowledged-segment FIFO is flushed from its read side, and the link side sees ``acked_ready`` low for a few link cycles. Every link image number is fenced.

SDRAM-domain reset. The synchronized ``memory_abort_request`` starts the abort sequence:

============ ===================================================================================
Step         Work
============ ===================================================================================
drain        parser and builder held clear, pending assignment and port withdrawn, ``ring_purge`` high, every ``done_ready`` still taken in turn; wait until every slot of ours has ended, every ``slot_busy`` bit is low and any retire in progress has finished, but not for acknowledgements
report       an aborted event (payload: the image's mask with bit 14 set) for every image in the list, including images that wait for acknowledgement
clear        image list, banks, staging counts and scheduler cleared
acknowledge  ``memory_abort_ack`` high until the request falls
============ ===================================================================================

The engines end their segments on their own, because the SDRAM reset flushes their fetch FIFOs, and the unit waits for their signals. ``ring_purge`` is a register that follows the synchronized request, so the output rings are purged for the whole abort (engine I/O part, Ring flush). A slot that faces a full ring with the link disabled then gets its turns again and ends its segment, and the drain finishes. Assignments stop as soon as the request is seen. One that moved in the two cycles before goes to a slot whose fetch FIFO is still flushing, so that slot ends as well. Images still in the complete-image FIFO are flushed with it, and the host unit closes them as aborted when the SDRAM side's ready falls.

Link-domain reset. The acknowledged-segment FIFO is flushed from its write side, so beats in flight are lost, and ``acked_ready`` stays low until the flush is over. Listed images are marked touched as given in Link acknowledgements. The rest of the unit runs on.

Memories and logic
~~~~~~~~~~~~~~~~~~

================================= ============= ===========================================
Memory                            Blocks        Organization
================================= ============= ===========================================
control reader FIFO               1             512 x 36, dual-clock
complete-image FIFO               LUT memory    16 x 64, dual-clock
acknowledged-segment FIFO         LUT memory    16 x 21, dual-clock
staging memory                    2             512 x 65
section buffer                    4             2,048 x 32
alias stacks, two sets            LUT memory    128 x 9, 128 x 16 and 128 x 6
================================= ============= ===========================================

The unit uses seven block RAMs against the plan's twelve and no multiplier. Synthesized alone (``make synth-units``), the blocks take these LUT4 sites (a carry cell counts as two, a 16 x 4 LUT memory as four):

================================= =========== ======== =========== ======
Block                             LUT4 sites  FF       Block RAMs  Plan
================================= =========== ======== =========== ======
``table_builder`` with alias      2,696       842      4           3,000
``control_parser``                1,185       706      0           4,000
``control_scheduler``             4,877       2,132    2
================================= =========== ======== =========== ======

The scheduler row is from 55867f5 (``runs/link-acks-55867f5.md``), where the unit as a whole took 9,200 LUT4 sites. The other rows come from earlier runs, and the unit has not been synthesized alone since the boundary registers. With these rows the parser and scheduler together are about 52% over the plan's 4,000 LUTs, mostly in the scheduler's per-image counters, 8-to-1 multiplexers and the segment compares of the acknowledgement match.

Verification
~~~~~~~~~~~~

The unit testbench (``make -C sim/control test``) runs every committed case in Verilator against a behavioral SDRAM side, four behavioral engines and a behavioral link side on its own 150 MHz clock. The SDRAM side places the codestreams in the ring (the first across the wrap), serves reader 24 with random gaps and stalls, and answers both abort handshakes. The engines end each segment after a random delay with the model's result and code and keep what the table port writes. The link side gives one beat for every segment end after up to 1,500 link cycles, in order. About every 3,000 link cycles it gives a stray beat. Every other stray beat carries the number of a listed image with a segment index that the image has not handed out, and the others a number that no listed image and none of the next four holds, eight away from a listed number where it can be. It doubles the last beat of the first passing image and of about half of the others, and it answers each rise of ``fence_request`` once, behind every beat queued when it sees the rise. At a link reset it drops every queued beat and cuts about half of the running segments, and the others give their beats when they end, possibly after their image has retired touched. The testbench checks:

- every bank that a segment is assigned to, against the ``tables`` dump of the model, entry by entry, with the link image number checked against the intake order of the images that pass every check, counted from time zero and, after an engine or memory reset, from the number of the first image of the new run, which must lie in the range that the kept counter allows;
- no table write to a bank while a slot of that engine holds a segment of it;
- segments of each image assigned in table order, with the fields and read request of the table, and the request moving in the same cycle as its assignment;
- no assignment of a newer image while an older image has one of its first 64 segments waiting in the same engine's other bank;
- opened before any assignment, exactly one done or aborted event per image with the model's mask, and a release only after every segment ended;
- no done event before control has taken a beat of the image for every segment, a done event never with bit 14, and never more than eight images between the opened event and the release;
- from a retire's decision to its event, no slot holding a segment of the image, no end of it waiting to be counted and, for an image that passed its checks, an end count equal to its segment count, and during an abort report no end of any image waiting to be counted;
- ``control_counters`` at the end of each run against the ends with result 1 or 2 that the engines gave since the last engine reset, and, in runs without a reset, against the model's count of such segments in the images without an image error;
- a codestream of under 32 bytes between two good images, whose ``TRUNCATED`` result is given in the cycle that takes its job and must reach its own image, not the one parsed before it;
- each reset in mid-traffic with busy slots (engine reset also during a table load): the abort request from reset until acknowledged, no request before the acknowledgement, aborted events and an acknowledge only with every slot idle for the memory abort, and correct decoding of the images sent afterward;
- the engine reset with stale beats: one beat for every segment handed out to a listed image and not yet queued is queued at the reset with a delay of up to 6,000 link cycles, and every later beat waits behind them, as the link sends them first;
- the memory reset while an image waits for acknowledgement, with the link held still for the whole abort, which must end without a beat;
- a link reset of 20 link cycles while an image waits for acknowledgement and another listed image has no segment handed out: every image with a segment handed out before the reset and retired more than 10 cycles after it must be reported with the aborted event, and no image whose first segment was handed out more than 8 cycles after the reset, or never, may be;
- the link held still for 150,000 cycles in mid-traffic, during which the list must fill to eight images, and every image done once it moves again;
- every load job against the testbench's own model of the bank release rule: the job writes every engine that lacks the image and has had a free bank for 16 cycles, while the image has segments to hand out, never into a bank in use, and each written engine exactly as many times as the model's dump has writes.

Each run prints the builder's cycles per job, the longest job and the most loads any one image needed. The run covers every image error code (1 to 7 and 15).

``make -C sim/control test`` runs 98 runs in all. All 98 pass in CI at 47b8b7f (``sim-control`` baseline of the planted-fault step).

``make -C sim/control faults`` plants each fault of the table in a copy of the scheduler or the unit and runs its listed cases, and a fault counts as caught when any of them fails. The results and their commits are in the control unit's out-of-context run record. It fails at present, because two of its faults are known misses:

- The intake in the retire lookup cycle acts in the event cycle, where the retire's done event overwrites the new image's opened event. The event checks (opened before any assignment, one done or aborted event per image) should catch it. They do not, because the intake's conditions (a codestream held, the parser idle, the next tag free, no event pending) must all hold in that one lookup cycle, and no listed run reaches that cycle at 2dbe771 or later. Seeds 1 to 40 of four cases met it once (``value_extremes`` seed 38, an image assigned before its opened event), which the unchanged RTL passes, so the mechanism is confirmed.
- The first load not held for an older ready image should give a younger image the lower link image number, which the number check against the intake order catches. The fault showed no effect on its listed runs, on 120 seeds of the 35-codestream run or on 15 seeds each of its engine reset, memory reset, link reset and link pause runs. The scan's rule that no younger image loads while the oldest image with a load to do waits may cover the number rule in those runs, but the fault has not been shown to be equivalent. The plant also drops the fence clause, which shares its line since 55867f5.

The beat matched on three bits of the number is caught on one link-reset seed only. Since 55867f5 a beat also needs a segment index below the image's handed-out count, and a stray beat of an unlisted number carries a random 16-bit index, so it is almost never counted.

================================================================ =====================================
Run                                                              Result
================================================================ =====================================
28 committed cases, two seeds each                               pass
35 codestreams in a row: no reset, engine reset, engine reset    pass
during a table load, memory reset, link reset, link held
still, three seeds each
20-byte codestream between two images, two seeds                 pass
65,535 segments; exactly 8 MiB, stored as length 0               pass
longest section (3 planes, LZ77, 36 explicit 64-symbol clusters) pass, job cycles in Table builder
six sparse 24-group images in a row (36 clusters, 536-byte       pass, one load an image, job cycles
section, segment delays about as long as their tokens take)      in Table builder
case basic with engine 3 left out of every load (planted in a    caught: load of image 0 leaves out
copy of the scheduler)                                           engine 3
case basic with engine 1's cluster settings writes dropped       caught: engine 1 written 2,735 times,
(planted in a copy of the builder)                               model has 2,771
24 free slots, no stalls                                         first 24 assignments in 161 cycles
                                                                 (23 intervals of 7)
one alias bit changed in the expected tables                     caught
result 1 left out of the segment error counter (planted in RTL)  caught (``end_state``)
retire without acknowledgements (planted in RTL)                 caught (``groups_24``)
touched image retired without bit 14 (planted in RTL)            caught (link reset)
beat matched on three bits of the number (planted in RTL)        caught (link reset, seed 9 only);
                                                                 missed on the 35-codestream run
beat counted without its segment check (copy of 55867f5)         caught in 38 of 98 runs: image done
                                                                 before all its segment beats
link image number cleared by the engine reset (planted in RTL)   caught (engine reset, number range)
drain waits for acknowledgements (planted in RTL)                caught (memory reset, time-out)
intake without a free tag (planted in RTL)                       caught (link held still)
image failing its header or table takes a number (planted)       caught (``bad_table``, ``bad_header``)
failed first load keeps its number (planted in RTL)              caught (``bad_section``)
first load not held for an older ready image (planted in RTL)    missed (35 codestreams, seeds 1
                                                                 and 97), known miss
touched image retired with the done event (planted in RTL)       caught (link reset)
every listed image touched (planted in RTL)                      caught (link reset)
count compared for equality (planted in RTL)                     caught (35 codestreams, time-out)
count without its hold at 65,535 (planted in RTL)                caught (65,535 segments, time-out)
intake in the retire lookup cycle (planted in RTL)               missed (``distributions`` seed 2,
                                                                 ``value_extremes`` seed 17), known
                                                                 miss
retire without the end count and bank clauses (planted in RTL)   caught (link reset, seed 2): end
                                                                 still to be counted at the lookup
================================================================ =====================================

The engines and the SDRAM side are behavioral models here, and the unit's line coverage has not been measured on its own. The ring flush is not modelled, so the timing of the link reset's mark against the flush is argued above but not simulated. No run of this testbench brings a link image number round to a fenced number while a late beat of it is still to come. The Murphi model ``link_images`` does, and its no-fence variant counts such a beat (Link tests). The 64-cycle hold is derived from the rings' pipeline and has not been measured.
