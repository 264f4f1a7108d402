Control
-------

The control unit runs in the engine domain. It takes complete images in ring order, checks each header and segment table, decodes the entropy-code section into alias tables for free table banks of the engines, and hands segments to free engine slots in table order. It counts segment ends and the link's acknowledgements per image, sends the opened, done and aborted events, and releases each image's ring space once it is finished.

Image flow
~~~~~~~~~~

An image is taken from the complete-image FIFO when the next tag in rotation is free, the parser is idle and the status port can take the opened event, so up to eight images are in flight, ordered by age.

An image moves from free through parsing (header and table checks) to ready (tables may be loaded, segments handed out and acknowledgements counted) and then to retire (event and release pending).

The parser reads the 32-byte header and checks it in the order of the format: a stored length below 32 bytes gives ``TRUNCATED`` without a read, then ``BAD_MAGIC``, every field range and ``D0 + 4 <= L <= 8,388,608`` (``BAD_HEADER``), and ``L`` against the stored length (``TRUNCATED``). The stored length arrives modulo 2^23, so a stored 0 is taken as 8,388,608. The parser then reads the whole segment table in chunks of 64 entries and checks every entry, and the first 64 entries also go into the image's staging area. The image becomes ready only when the last entry has passed and the last segment ends exactly at ``L``.

An image whose table fails goes to the section check state, where the builder decodes its section once without writing any bank and reports the section's code if there is one, because section errors take precedence, and ``BAD_SEGMENT_TABLE`` otherwise.

An image is finished when every segment has been handed out and has ended, no bank holds or is loading its tables, and either the receiver has acknowledged every segment or a link-domain reset has touched the image. The retire sequence sends the done event with the image's mask and the release of its base address, and frees the tag. A touched image is retired with the aborted event instead, whose payload is its mask with the ``ABORTED`` bit (bit 14) set. An image that failed its header, table or section checks has sent no frame and holds no link image number, so it is retired at once with the done event and the mask of its image error, and is never touched.

The parser owns reader 24 and keeps one request outstanding, whose words it takes one a cycle up to the word marked last. Requests are served in this order: staging refills (an engine slot may be waiting for them), section reads for the builder (512 bytes at a time), then the parse job (the header, or the next 64 table entries, 768 bytes). Each request is bounded, so a refill waits for at most one other request to drain. Words that arrive with no request outstanding are dropped.

The parse job is also held while the scheduler raises ``parse_hold`` to the parser. It does so while a ready image has its first load to do and the banks for it are there (every engine has a free bank, or a starving engine has one), so that only the builder or the fence on the image's link number stands between the load and its start, and for one cycle after the start, when the builder raises its section read. The load's section read then never queues behind a header or a table chunk. The held reads belong to younger images, which a first load never waits for.

Staging and assignment
~~~~~~~~~~~~~~~~~~~~~~

The staging memory holds 64 entries per tag (512 x 65 bits). When an image has at most 32 staged entries and unread table entries left, a refill of up to 32 entries is requested, so a refill never overwrites an entry still to be handed out.

The scheduler keeps a current and a next record per slot and visits the engines in turn. A register per engine, formed a cycle ahead, names the lowest free slot (not reported busy, no record), or else, while no engine has a free slot and a usable bank, the lowest slot with a current record and no next. The pick takes that slot and a ready bank whose image has a staged entry, the older image first, but a slot with a current record only for an image of 48 segments or more, because a small image would hold its banks longer while its segments wait there. The register keeps this bar per bank, from the bank's tag while it loads, so a small image in the other bank does not bar an older large one. An issue fills the current record, or the next if the current is taken, and an end moves the next record up. The assignment and the slot's read request (reader ``6 x engine + slot``) move in the same cycle, and neither valid drops before its beat moves, except when a memory abort starts. A next segment's read queues behind the current one, so its first words wait in the fetch FIFO. An assignment takes seven cycles, nine times the rate of one every 64 cycles that 24 busy slots on 256-token segments need, and a refill of 32 entries must land within the 2,048 cycles that 32 staged entries last at that rate.

Segment ends are taken one a cycle, with ``done_ready`` passed from engine to engine, so an end waits at most three cycles. An end always belongs to the slot's current record. An end is counted two cycles after its beat, and the finished test, the retire's mask lookup and the abort drain rely on that timing.

Table banks
~~~~~~~~~~~

Each engine has two banks, each free, loading (owned by the builder for a tag) or ready (holding a tag's tables). A ready bank goes back to free when its image has no segment left to hand out and no slot of that engine holds a segment of that bank.

When the builder is idle, a scan visits the tags from the oldest and starts the first job it finds: a section check (no bank written), or a load for a ready image that still has segments to hand out and that some engine with a free bank lacks. A load writes every engine that lacks the image and has a free bank, each into its own free bank (bank 0 when both are free).

- A load waits until every engine that lacks the image has a free bank.
- It starts at once when an engine with a free bank has no other work (no ready bank of an image with segments still to hand out and no bank loading).
- While the oldest image with a load to do waits, no younger image is loaded.

An engine that frees a bank later, while the image still has segments waiting, is loaded by another job. A load that fails frees its banks.

Table builder
~~~~~~~~~~~~~

The builder copies the section into a 2,048-word buffer, which keeps the tag of its image, and decodes it as the words land. It checks every rule of the entropy-code section in the model's order and stops at the first error. It writes the image settings and the cluster map first, then each cluster's settings and its 64 alias entries while the next cluster is read.

The alias builder pairs one cluster in 65 cycles while the next is classified, and the port needs ``1 + C + 65 N`` writes for ``N`` clusters and ``C`` contexts. The job time ``B`` of a sparse 24-group section of 36 clusters is 2,789 cycles (31.0 us) from the first word, and of the longest section (3 planes, LZ77, 36 explicit 64-symbol distributions) 3,519 cycles.

With two banks per engine, the tables of image ``k + 2`` load while the engines decode image ``k + 1``. An image of ``T`` tokens keeps the engines busy at 340 M tokens/s when ``B + L + t <= T / 340 M``, where ``L`` is the first read's latency and a segment of ``m`` tokens takes ``t = 6 m / 90 MHz``. For the sparse section and 256-token segments (``t`` = 17.1 us) this gives ``T >= 16,340`` tokens plus 340 tokens for every microsecond of ``L``, and for the longest section 19,100 tokens.

``L`` is the control reader's wait behind the other readers' bursts, short while sparse images leave most readers idle, and behind a refill or an earlier section read. A first load does not wait behind the parser's own reads, because the parse hold keeps them back, and in the control testbench its first word comes 20 to 65 cycles after the start. A later load of an image that already has its number is not covered by the hold, and its first word can still wait for a 768-byte table chunk, 429 cycles (4.8 us) in the control testbench.

Shipping and upgrade builds
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The upgrade image is built from the same sources with ``UPGRADE_SLOT`` set to 1 on ``diskos_top``, which passes down to the host, control and engine units. The shipping build rejects a profile-1 header with ``BAD_HEADER``, and the upgrade build decodes both profiles (codestream format, Upgrade profile). The parser checks the cluster count against the header's own profile. The builder reads ``C`` map entries for the image's profile and sets bit 9 of each map write address and bit 24 of the image settings word to it.

A profile-1 job takes longer. The sparse 24-group section of 40 clusters takes ``477 + 12 + 39 x 65 + 68``, or 3,092 cycles (34.4 us) from the first word, 18 more than the port's 3,074 writes, and the longest section 3,906 (``make -C sim/control upgrade-budget``). With 256-token segments a sparse profile-1 image needs 17,480 tokens plus 340 for every microsecond of ``L``. With ``L`` of 4.8 us, which only a later load can still meet, this is 19,100 tokens (design review, row 41).

Link acknowledgements
~~~~~~~~~~~~~~~~~~~~~

An image is reported done only once its tokens are safe at the receiver. ``link_core`` gives one beat for every acknowledged last or abort frame, with its link image number and segment index, and every segment ends with exactly one such frame.

The link image number comes from a 4-bit counter that no reset clears. An image takes the next number at the start of its first table load, which writes it into the image settings word.

- Only a ready image takes a number.
- A first load that fails on the section gives its number back when it ends.
- A first load waits while an older ready image has no number, so the numbers follow the intake order of the images that pass every check.
- A first load waits while the counter's number is fenced.

The beats cross into the engine domain through a 16 x 21 ``dc_fifo`` whose read side is always ready. A beat matches a listed image that holds its number and has handed out the beat's segment, which is a compare of the index with the image's count of handed-out segments. The listed numbers lie within eight consecutive values, so a beat matches at most one image. A beat that matches none is dropped, and a fence answer is never counted. A count that reaches or passes the segment count finishes the image, and the count holds at 65,535.

When the synchronized link reset rises, every listed image that has at least one segment handed out, or one being issued, is marked touched. A touched image no longer waits for acknowledgements. An image with no segment handed out is not touched, and an image whose retire sequence has already looked it up keeps its event. The mark and the engines' cut of their open segments must agree on which segments were cut, so both land within a cycle of each other, at most five engine cycles after the reset rises.

A touched image shows in the status log as aborted with bit 14 and the codes of its segments, and its space is still released. Note these cases:

- With the link disabled, finished images stay listed and intake stops at eight. Once it is enabled they retire in any order.
- An SDRAM-domain or engine-domain reset reports every listed image aborted, including those that wait for acknowledgement, and fences their numbers.
- A touched image that still has segments to hand out goes on decoding them. They reach the receiver as new segments of the new epoch, and its number is fenced when it leaves.

Number fence
~~~~~~~~~~~~

An image that leaves the list with beats still owed can have last frames waiting on the output path or in the replay buffer, and a later image holding the same number would count their beats. Control therefore fences the number of every image that leaves through a touched retire or the memory abort's clear while its beat count is below its segment count. The engine-domain reset fences all 16 numbers, and so does start-up. No fenced number is handed out until the link has answered a fence request raised after it was fenced.

======== ========
State    Work
======== ========
idle     waits for a fenced number, then takes every fenced number as the set it covers
holding  64 engine cycles (``FENCE_HOLD``), so every segment end of those images can reach a ring as a finished frame that the link sees
waiting  ``fence_request`` high until a beat with ``acked_fence`` arrives, which unfences the set
guarding ``fence_request`` low for 16 engine cycles (``FENCE_GUARD``), so the link is idle before the next request
======== ========

Control raises ``fence_request`` only after ``FENCE_HOLD`` cycles and once each engine's ``output_pending`` has been seen low after the hold, and then holds it back for a further 8 engine cycles. Every frame of a fenced image that was finished in a ring has then been written to its frame FIFO. Its last entry reaches the block RAM two engine cycles after the mover writes it, with the frame count published in the same cycle, and ``read_frame`` follows three link cycles later, which the 8 cycles cover with about 25 ns to spare. The answer leaves the link behind every beat of the frames finished at the request and crosses in the same FIFO, so every late beat of a fenced number has been dropped by the time the number is freed. Numbers fenced during a request stay fenced for the next one. The counter is at least eight numbers away from any listed image's, so no number about to be fenced is handed out in the two cycles that the fence takes to apply. While the receiver holds the link back, an engine whose rings always hold a finished frame delays the fence, and with it the next image that needs a fenced number.

Status and resets
~~~~~~~~~~~~~~~~~

The release follows once the host port has taken the retire event, so an engine-domain reset between them leaves the ring to report the image aborted as well (two final events for one image). The tag is freed once the release has moved. An intake is not started while a retire is in its lookup or event cycle. ``control_counters`` counts the segment ends whose ``done_result`` is 1 or 2. It steps one cycle after the beat, wraps at 2^32 and is cleared by the engine-domain reset only. The host reads it as ``SEGMENT_ERRORS``.

Control registers take ``engine_reset`` synchronously. The ``engine_abort_request`` flop is set asynchronously, so it is high from the first moment of the reset, and ``done_ready`` is forced low during the reset.

Engine-domain reset. ``engine_abort_request`` stays high until the synchronized ``engine_abort_ack`` is seen, and the unit waits for the acknowledge to fall before it issues any request or takes any image. Complete images that arrive while the request is high are dropped (the SDRAM side reports them aborted), and so are words in the control reader FIFO. The acknowledged-segment FIFO is flushed, and every link image number is fenced.

SDRAM-domain reset. The synchronized ``memory_abort_request`` starts the abort sequence:

=========== ========
Step        Work
=========== ========
drain       parser and builder held clear, pending assignment and port withdrawn, ``ring_purge`` high, every ``done_ready`` still taken in turn; wait until every slot of ours has ended, every ``slot_busy`` bit is low and any retire in progress has finished, but not for acknowledgements
report      an aborted event (payload: the image's mask with bit 14 set) for every image in the list, including images that wait for acknowledgement
clear       image list, banks, staging counts and scheduler cleared
acknowledge ``memory_abort_ack`` high until the request falls
=========== ========

A next segment whose read the reset cancelled starts cut in its engine and ends aborted, and the drain waits for it.

The engines end their segments on their own, because the SDRAM reset flushes their fetch FIFOs. The output rings are purged for the whole abort (Output path, Resets), so a slot that faces a full ring with the link disabled gets its turns again and ends its segment. Assignments stop as soon as the request is seen. One that moved in the two cycles before goes to a slot whose fetch FIFO is still flushing, so that slot ends as well. Images still in the complete-image FIFO are flushed with it, and the host unit closes them as aborted.

Link-domain reset. The acknowledged-segment FIFO is flushed from its write side, so beats in flight are lost, and ``acked_ready`` stays low until the flush is over. Listed images are marked touched as above. The rest of the unit runs on.

Verification
~~~~~~~~~~~~

The unit testbench (``make -C sim/control test``, 102 runs) runs every committed case against behavioral SDRAM, engine and link sides with stray, late and cut beats, and checks the table writes, bank rule, assignment order, events, link image numbers and counters, and each reset in mid-traffic. ``make -C sim/control faults`` fails with two known misses of 16 planted faults (the intake in the retire lookup cycle, and the first load not held for an older ready image). No run brings a link image number round to a fenced number while a late beat of it is still to come, which the Murphi model ``link_images`` does.
