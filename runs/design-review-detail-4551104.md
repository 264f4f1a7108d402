# Design review rows 1 to 45 in full, as at 4551104

The design review table was shortened at the hand-off cut after 4551104. Its rows kept their case, severity, fix and covering test, but lost the run figures and commits that the longer cells gave. This record keeps the table as it stood, unchanged, so that each figure still names its run.

```rst
Design review
=============

Each row is a case that broke the plan, with its severity, the fix taken and the test or run that covers it. Rows 1 to 17 come from readings of the plan against the requirements before any RTL was written, rows 18 to 25 from a reading of the revised plan, and rows 26 to 33 from a reading of two later changes (last frames of the length their tokens need, and an image reported done only after the link's acknowledgement). A fix marked open is listed in the known issues. The top-level tests named here pass in the release run of a42a727 (``make release``, ``runs/release-a42a727.md``), which also gives the rate figures.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Tables loaded in all four engines with two banks allow only two images in flight. An image with 4 dense groups among 20 background groups reaches about 135 M tokens/s, because one group decodes at 15 M tokens/s at most.
     - high
     - 128x128 groups, tables loaded per engine so that eight images are in flight, largest segment first.
     - Full-length rate run ``rate_skewed`` (``make sim-full``): 353.2 M tokens/s at a42a727
   * - 2
     - Two fixed 8 MB codestream slots with whole-image staging. Alternating 8 MB and 1 MB codestreams give 50.6 MB/s in and about 202 M tokens/s out.
     - high
     - The 32 MB is a ring of codestream space, released in ring order.
     - Full-length rate run ``rate_alternating`` (``make sim-full``): input at 134.8 MB/s or more while decoding, at a42a727
   * - 3
     - Plain round-robin among 24 readers and the writer gives the host one burst in 25 on dense images, about 70 MB/s against 90.
     - medium
     - The writer is granted every third burst while it holds at least 128 bytes.
     - SDRAM unit test ``rate`` (writer 115.7 MB/s beside 224.6 MB/s of reads); full-length run ``rate_dense``: input at 165.4 MB/s while decoding, at a42a727 (``runs/sim-top-dense-a42a727.md``)
   * - 4
     - Two FIFO output queues per engine interleave six slots' tokens, but a frame carries one group, so the framer either sends one-token frames or deadlocks.
     - high
     - One ring per slot in a shared memory per engine, three tokens an entry, with a packing register and Gray pointers per ring.
     - Top-level test ``slots_busy``; ring and link testbench (``sim/link_rings``)
   * - 5
     - A frame with a bad CRC is dropped, the next 15 are dropped as out of sequence, credit messages keep the old acknowledgement, no retrain happens and the replay buffer fills.
     - high
     - Credit messages carry the expected sequence number and a resend flag at least every microsecond. The transmitter goes back on the flag or when the acknowledgement stalls. Retraining only when credit messages stop.
     - Murphi message model with frame corruption (``make model``); top-level test ``link_errors``
   * - 6
     - The host sends an image write of 4 MB with 1 MB of data and stops. Its next register read is taken as image data and the card can't be recovered.
     - high
     - Packets of at most 1 KB with a sync header, an image-abort command and a packet timeout. Soft resets, link control and flash writes need a key word.
     - Top-level test ``host_protocol``; host unit test (packet timeout)
   * - 7
     - A flipped bit makes a group need more bytes than it has, the fetch FIFO empties and the slot bubbles for ever, holding its bank and ring space.
     - high
     - The reader knows the segment's end, supplies zeros past it and flags an overrun. A segment ends on overrun, on its last block or at the token limit. The table is checked at parse time.
     - Top-level test ``cases`` on the corrupted set; engine testbench, every segment error code
   * - 8
     - A group's last burst brings in bytes of the next group, so the next group on that slot starts on stale bytes, or a reader that stops at the group end never has 33 bits.
     - medium
     - FIFO words carry a byte count and a last-word flag. A turn waits only while the last word has not arrived. The slot discards up to the last word before its next segment.
     - Slot reader testbench (every byte alignment, back-to-back and early-finished segments); top-level test ``cases``
   * - 9
     - A reset of the engine domain alone leaves the SDRAM-side readers running, so the next group decodes stale bytes or an opened image's space is never released.
     - high
     - The engine reset is carried into the SDRAM domain as an acknowledged abort that cancels readers, flushes FIFOs and releases opened images.
     - Control testbench ``engine_reset_load``; SDRAM unit test ``engine reset``; top-level test ``resets``
   * - 10
     - A reset of the link domain alone restarts the sequence number while the receiver expects the old one, and groups lose tokens silently.
     - medium
     - A sync word with the next sequence number and an epoch after training, a frame index per segment, abort frames for touched images.
     - Murphi message model with a transmitter reset; link testbench link reset; top-level test ``resets``
   * - 11
     - Each LZ77 copy costs two turns that emit nothing. With 30% of values copied in copies of 8, the engines give 335 M tokens/s before any other bubble.
     - medium
     - A copy is at least 64 values long, which bounds the cost at 3.0% of turns.
     - Full-length rate run ``rate_lz77``: 352.8 M tokens/s at a42a727
   * - 12
     - An 85-entry ring's write pointer wraps from 84 to 0, which changes six Gray bits at once. The link clock can sample a mix, read a wrong level and send stale tokens with a good CRC.
     - high
     - Rings of 64 entries with ordinary Gray pointers. 64 entries hold the 55 that the framer's round-robin needs.
     - Output ring testbench; ring and link testbench (``sim/link_rings``)
   * - 13
     - Retraining after lost credits while frames 24 to 27 are undelivered. A sync word with the next new number frees undelivered frames, and one with the oldest unacknowledged number duplicates delivered ones.
     - high
     - The receiver adopts the sync word's number only when the epoch changes, and the transmitter resumes from the receiver's acknowledgement. The epoch is a reset count.
     - Murphi message model, whose two flawed sync rules fail; link counterexample cases in ``tests/cases/link`` and ``model/tests/test_link.py``
   * - 14
     - A corrupt table gives a group a size of 0 with increasing offsets. No fetch word arrives, so the slot waits for ever and its bank is never reloaded.
     - high
     - The table must be contiguous with sizes of at least 4 bytes, and it is checked whole before any segment is handed out.
     - Case ``short_segments`` in the control testbench and ``model/tests/test_model_short_segments.py``; planted fault M06
   * - 15
     - Two table banks per engine cannot reach 340 M tokens/s on images with one or two dense groups, because a dense group holds its bank for 1.1 ms.
     - high
     - Group planes are split into segments of whole block rows with their own rANS streams, so a dense group spreads over several slots.
     - Encoder segmenting in the model; full-length rate run ``rate_skewed``
   * - 16
     - With the link stopped, the host fills the 32 MB ring. The next image-data packet stalls the port, so link enable, abort, reset and status reads can't reach the card. A timeout would instead abort good images under normal back-pressure.
     - high
     - The ring reserves an image's space at its start or refuses it. A refused image's data is discarded, so the port always reaches the next header, and a free-space register tells the host when an image fits.
     - SDRAM unit test ``run-full`` (four 8 MiB images fill the ring, the next is refused without holding the host); host unit refusal test; top-level test ``ring_full``
   * - 17
     - A reset of the SDRAM domain alone flushes the fetch FIFOs while slots are mid-segment. The last word never comes, so the slots and their banks stay busy for ever.
     - high
     - The SDRAM reset is carried to the engine domain as an acknowledged abort that ends active segments, clears the scheduler and frees the banks.
     - Engine testbench with SDRAM resets in mid-traffic; control testbench memory abort; SDRAM unit test ``SDRAM reset``; top-level test ``resets``
   * - 18
     - Segments of up to 4,096 tokens do not remove the bank-hold limit. The first four segments of an image with one dense plane go to four engines, each engine holds a bank for 273 us, and the output is again limited to 163 M tokens/s.
     - high
     - The encoder cuts segments at 1,024 tokens, so a bank is held for about 68 us (limit about 650 M tokens/s). The bank-hold limit is part of the rate budget.
     - Full-length rate run ``rate_skewed`` with 1,024-token segments: 353.2 M tokens/s at a42a727
   * - 19
     - An SDRAM-domain reset flushes a slot's fetch FIFO while 952 bytes of its segment are still queued. Nothing tells the slot, so it waits for a last word that never comes, and the abort is never acknowledged.
     - high
     - Each slot reader reports a flush of its FIFO, and the loop then ends the slot's segment with result aborted (code 14), so control's drain finishes and the abort is acknowledged.
     - Engine testbench with flushed fetch FIFOs in mid-segment; top-level test ``resets``
   * - 20
     - A link or engine reset flushes a ring that holds the whole last segment of an image already reported done with an empty mask. The segment is lost and the host log shows the image as good.
     - high
     - An image is retired only after the link has acknowledged the last frame of each of its segments. A link reset inside that window retires the image with the aborted event, and an engine or SDRAM reset reports it aborted as before. Rows 26 to 31 review this rule.
     - Top-level test ``retire_window`` (a reset of each of the three domains inside the window) and the done check of every top-level test; control testbench acknowledgement and link reset runs
   * - 21
     - A plane of 256 all-zero blocks is 256 tokens, sent as frames of 84, 84, 84 and 4 tokens. The link then carries 300 M tokens/s, and a 168-token plane with its empty last frame 262 M.
     - medium
     - A segment's last frame carries only the payload words that its tokens need, ``ceil(20 n / 56)``.
     - Ring and link testbench: 256- and 168-token segments at 368.4 and 357.6 M tokens/s at c316528 (``runs/link-short-frames.md``); full-length rate runs ``rate_sparse`` at 345.3 and ``rate_mixed`` at 352.2 M tokens/s at a42a727 (``runs/release-a42a727.md``)
   * - 22
     - One table builder takes about 62 us an image for 36 clusters, so an image needs at least 21,000 tokens to sustain 340 M tokens/s. A 24-group image of 18,432 tokens reaches about 299 M.
     - medium
     - The next cluster is decoded while the current one pairs, zero symbols above an alphabet are paired from a counter, the decode runs during the section copy, and one load writes every engine, each into its own free bank. A 36-cluster job takes 33.6 us on a sparse section and at most 41.7 us.
     - Control testbench runs ``section_worst`` and ``sparse_sequence`` (cycles per job, one load an image, every engine written); top-level rate run of 24 sparse 24-group images: 343.2 M tokens/s at e9755fb, 266.6 M before; full-length rate run ``rate_small`` (24-group images of about 18,000 tokens) at 344.3 M tokens/s at a42a727
   * - 23
     - An image ends 23 words short of a 128-byte boundary, and the next image's first packet brings 16 words before the host pauses. The gather buffer holds 25 words and issues no burst, so the complete image is never stored and never decodes.
     - medium
     - When the last words of the oldest unwritten image sit in the gather buffer short of a boundary, the writer sends them as a short burst, even while the next image is part-way in.
     - SDRAM unit test ``gather`` (failed before the fix, passes after)
   * - 24
     - The free-space register counts bytes only. With 64 images held the ring refuses the next image although the register shows 20 MB free, and the start counts the port compares drift apart after an SDRAM or bridge reset.
     - low
     - The register reads zero free bytes while 64 images are held. After a bridge reset or the SDRAM side's return, the port holds image starts until a fresh ring snapshot re-bases both counts.
     - SDRAM unit tests ``refuse`` and ``bridge``, host unit test's start-count section (each failed before the fix)
   * - 25
     - Refresh can wait for the burst in progress and the burst granted ahead, 1,500 + 74 cycles = 15.74 us, over the 15.625 us refresh interval.
     - low
     - None needed. The controller takes no new burst while a refresh is due, so the burst granted ahead waits behind the refresh, and the worst gap is 1,538 cycles against 1,562.
     - SDRAM unit test ``refresh`` (longest gap seen 1,536 cycles), with a planted 1,550-cycle refresh period that the model catches
   * - 26
     - The finish rule counts acknowledgement beats against the segment count with "equals". Stale beats of an image cut by a reset reach an image that reuses its link number, its count passes its segment count, and it never retires, so intake stops.
     - high
     - The count is compared with ``>=``, so a stray beat can finish an image early but never hold it.
     - Control testbench: stray beats past the segment count (``make -C sim/control test``)
   * - 27
     - A link reset touches images 5 to 12, which retire without their beats while image 5's last frames wait in a ring. One malformed image and seven more bring the 4-bit link number back to 5 without any acknowledgement, and image 5's late beats retire the new image early.
     - medium
     - A link image number is handed out when an image passes its checks, so a malformed image takes none. A reuse then needs an image retired on all its own beats while a stale frame still waits, which is listed as a residual weakness.
     - Control testbench: malformed images between good ones keep the numbers consecutive; known issues
   * - 28
     - The new finish rule drops the clause that no bank holds or is loading the image's tables. An image retires while a second load for it runs, its tag is reused, and the next image decodes with the old tables.
     - medium
     - None needed in the RTL, which keeps the bank clause in the finish test; the specification now states it.
     - Control testbench: no table write to a bank while a slot of that engine holds a segment of it
   * - 29
     - The receiver takes the frame length from the header's token count before any check. A bit error that makes 84 into 85 gives a 33-word frame, and one that makes 4 into 20 is caught only by the CRC's chance.
     - medium
     - A header whose kind and count disagree (data frames 84, last frames 0 to 83, abort frames 0) makes a bad frame, and the word after the tail must not carry the body code, so a length error on the data pairs is caught by the framing pair and the reverse.
     - Receiver model and link self-test with a last frame one word long and one word short (``make -C sim selftest``); ``model/tests/test_link.py``
   * - 30
     - With the link disabled, a full output ring gives its slot no turns, so the drain of an SDRAM-domain reset never ends and every image is refused until the link is enabled again.
     - medium
     - The control unit purges the output rings for the whole SDRAM abort. Each engine's rings run one flush and drop every segment that starts during the abort, so a slot facing a full ring ends its segment and the drain finishes with the link disabled. A link reset flushes the rings as before.
     - Top-level test ``sdram_reset_link_off`` (fails on the RTL before the purge: the SDRAM side is not ready 1 ms after its reset)
   * - 31
     - An image touched by a link reset is retired with the done event and bit 14, so the host log shows it done and the decoded-image counter counts it. Images still parsing at the reset are touched although they sent nothing.
     - low
     - A touched image is retired with the aborted event, and only images with a segment handed out are touched.
     - Control testbench link reset checks; top-level test ``retire_window``
   * - 32
     - Frames can now follow each other every two words, a rate the receiver requirements did not state.
     - low
     - The interface specification states that the receiver takes a new frame every second word.
     - Receiver model; top-level tests with sparse planes
   * - 33
     - Any 16 frames in a row must carry 39.1 tokens on average for 340 M tokens/s, because a receiver buffer is held for about 276 link cycles. An all-zero image 8 pixels tall has 16-token segments and reaches about 139 M tokens/s.
     - low
     - None. The budget is stated in the overview, and narrow images are listed in the known issues.
     - Ring and link testbench rates of 256- and 168-token segments; known issues

Interfaces changed for release 1.1
----------------------------------

Rows 34 to 40 come from a reading of the interfaces changed since release 1.0: the far-side reset refusal of ``dc_fifo`` and ``handshake``, the link-clock pipelining of the rings, framer and sender with their reset copies, and the ``UPGRADE_SLOT`` parameter from ``diskos_top`` down. Each port was tested under back-pressure at every beat, with a reset of either side in each phase of a transfer, and with a transfer offered as a reset asserts, as it releases and in the cycles after. The FIFO and handshake phase sweeps, the link and ring suites, the short top-level tests of both builds and a reading of every ``UPGRADE_SLOT`` instance found no other fault. The runs are at 7b49cdf (``runs/interface-review-7b49cdf.md``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 34
     - An engine reset that asserts during a ring read run is followed by up to three reads made at the ring, the last in the first link cycle of the flush, which the new ``may_read`` register still allows. A link reset leaves ``ring_room`` high for up to four engine edges. When the bits of the flush levels arrive apart, each window grows by one edge. No port may accept a transfer while the logic behind it is in reset, so the rings still miss that rule. The entries read are whole, and the tokens taken belong to segments that the flush cuts.
     - medium
     - Open, as in the known issues. ``flush_handshake`` does not carry the far reset as ``dc_fifo`` and ``handshake`` now do.
     - First-cycle runs ``rings_phases``, ``rings_phases_fast_link`` and ``rings_phases_fast_engine`` (no read from the second cycle of a flush, pass), ``skew_rings`` and ``skew_rings_fast_link`` (pass) and ``rings_phases_strict`` (listed known failure)
   * - 35
     - ``tb_link_rings`` with a link reset of one cycle, asserted after an edge and released at the next, hangs the link with 897 retrains and 58 of 288 segments finished. No edge samples the reset, so the epoch keeps its value while the asynchronous reset copies clear the framer, sender and credit receiver, and the receiver never adopts a new epoch. The same runs fail at a42a727.
     - low
     - None needed in the RTL. ``link_reset`` leaves ``reset_sync``, which holds it high at two rising edges at least. The reset sweep holds the testbench's reset for 2 to 9 cycles.
     - ``make -C sim/link_rings reset-sweep``, 48 of 48 runs pass
   * - 36
     - The first-cycle planted faults (``make -C sim/first_cycle planted``) fail as a whole. Three name lines that the RTL no longer has (``rings_read_in_flush``, ``rings_ready_in_flush``, ``control_done_ready_in_reset``). ``control_link_reset_unmarked`` holds ``link_touch`` low and both of its control runs pass, at a42a727 too, because the control first-cycle test hands out no segment, so a link reset may touch none of its images.
     - medium
     - The faults on rewritten lines follow them (a34a75f), with ``reader_flush_unseen`` as a fourth. The unmarked link reset stays open and needs a control run that hands out segments. The top-level ``retire_window`` test fails on that fault.
     - ``make -C sim/first_cycle planted`` catches 25 of 26 faults at 4475d67 and misses ``control_link_reset_unmarked``. In the run of this row, ``retire_window`` failed with ``link_touch`` held low and ``resets`` passed
   * - 37
     - The suites' link-reset and engine-reset runs each reset once at one cycle, and pass with a framer that keeps ``read_enable`` through its reset and with a ring run that a flush no longer cuts.
     - medium
     - Reset sweeps: the link testbench with the link reset in each of 32 link cycles in a row, and the ring and link testbench with an engine or a link reset in each of 24, held 2 to 9 cycles.
     - ``make -C sim/link reset-sweep`` (32 of 32 pass, 28 fail with the framer fault) and ``make -C sim/link_rings reset-sweep`` (48 of 48 pass, 9 fail with the ring fault)
   * - 38
     - The first-cycle handshake runs pass with a far-reset synchronizer of two stages, so the three source cycles of refusal after a destination reset are not checked. The ring runs pass with a ``may_read`` that ignores ``read_busy``, which makes reads in the second cycle of a flush against the ring interface rule.
     - low
     - ``handshake_phases`` checks the three-cycle hold at every source edge, with resets at each eighth of a source period across a transfer. ``rings_phases`` checks that no read is made from the second cycle of a flush.
     - ``phases_release_fast_destination`` and ``rings_phases`` fail with these faults (``make -C sim/first_cycle planted-phases``)
   * - 39
     - Faults in the crossing order pass the phase, skew and first-cycle runs: a write side that clears its pointers before the echo (``dc_fifo`` and ``flush_handshake``), a release that does not wait for the echo to fall, and a FIFO write pointer crossed in binary. A zero-delay run samples every word whole. With bits arriving apart, a pointer that moves one step a cycle is torn for one cycle at most, which an empty flag formed with ``!=`` cannot act on, and a read side clears its pointer for as long as it sees the flush level.
     - medium
     - The FIFO and ring sweeps also run with a ``sync_bit`` model whose bits arrive apart, which catches a binary read pointer. A bounded check of ``flush_handshake`` (SymbiYosys, 80 steps) asserts that the write side clears a moved pointer only while the read side is busy, and with resets apart it catches both order faults planted in ``flush_handshake``. The same faults in ``dc_fifo`` and the binary write pointer are still not caught.
     - ``skew_*`` first-cycle runs, 6 of 6 pass, 4 of 4 FIFO runs fail with a binary read pointer (``make -C sim/first_cycle planted-phases``); ``make -C sim/crossing_proof check`` task ``resets_apart`` passes and fails on each order fault (``make -C sim/crossing_proof planted``)
   * - 40
     - A flush's echo is a level, and the write side takes any echo it sees while ``write_flush`` is high. A link reset during the echo of a ring flush drops the echo and raises a request, but the engine side still sees the old echo, releases the flush, then starts a second flush for the request and takes the link side's late second echo for it at once. It clears a pointer that has moved since, while the link side has left its flush. Two write resets a few cycles apart, the first in the release, do the same with the read reset carried as in ``dc_fifo``. In zero-delay runs the flush level still arrives first, because it rose at or before the clearing edge. After an asynchronous reset that asserts just before that edge, only the routed delays keep the far side from taking the backward pointer as words or frames.
     - medium
     - Open. The write side could take an echo only after it has seen the echo low since it raised ``write_flush``.
     - ``make -C sim/crossing_proof check``: task ``any_resets`` fails at step 32 and is listed as a known failure; a copy of ``flush_handshake`` with the carried read reset fails the same check at step 39

Field upgrade
-------------

Rows 41 to 45 come from a reading of the field-upgrade change (profile 1 with 40 clusters and ``157 P + 2`` contexts, and the ``UPGRADE_SLOT`` build of the same RTL) against the requirements and the plan, with the cases worked through the RTL at 7b49cdf (``runs/review-upgrade-7b49cdf.md``). The profile-1 worst-case set decodes bit for bit in both the top-level and the control testbench, the header limits end with the model's error and the next image decodes, and the shipping build refuses profile 1 with ``BAD_HEADER``. Those readings found no fault and have no row.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 41
     - A sparse 24-group image in 3 planes whose section codes 40 clusters. The builder's job takes 3,092 cycles (34.4 us) from its first section word, against 2,789 (31.0 us) with 36 clusters. The first job of a run also waits 429 cycles (4.8 us) for that word behind the next image's 768-byte segment-table read and takes 3,521 cycles (39.1 us) in all. With one 256-token segment (17.1 us) the image then needs 19,100 tokens for 340 M tokens/s, so an 18,000-token image is 3.2 us short. The longest profile-1 section (40 explicit 64-symbol tables) takes 3,906 cycles from its first word.
     - medium
     - Open. Map fields read in merge cycles and a pairing set released with its 64th bucket took the job from 3,219 to 3,092 cycles, which meets the budget (17,480 tokens) only while the first word comes without the table read. The port alone takes 3,074 cycles, so the rest must come from the wait. A hold of the parser's reads until a ready image's first load has started brought every first word to 21 to 66 cycles and left 1.0 us to spare. It was reverted, because the upgrade build's control unit then missed 120 MHz out of context on seeds 2 and 3 (112.16 and 114.34 MHz, on alias builder paths).
     - Control testbench on the upgrade build (``make -C sim/control upgrade-budget``): ``sparse_planes_p1`` at 3,521 cycles, 3.2 us short, a listed known failure, and ``sparse_planes_p0`` at 3,218 cycles with 0.1 us to spare, the same at 1f6fbc4 and bd024da; the control unit's out-of-context run record, runs 25 and 26; ``make -C sim sim-sparse-upgrade`` gave 348.0 M tokens/s at 40 clusters and 347.9 at 36 on 22,000- to 26,000-token images at 7b49cdf
   * - 42
     - No test puts images of both profiles into the two banks of one engine while good images decode. A copy of ``engine_loop`` that takes bank 0's profile for both banks passes ``profile0`` and ``profile1``, and ``profile_limits`` fails on one image only (``profile1_bad_header/15``).
     - low
     - A top-level test alternates 21 profile-0 and 21 profile-1 images. It fails with 377 errors on the planted copy and passes at 7b49cdf (930,889 tokens matched). CI runs it after the upgrade build's short tests.
     - ``make -C sim sim-profile-mix``
   * - 43
     - The profile-1 rate set does not load a 40-cluster section on every small image. ``profile1_rate_small`` codes 23 to 40 clusters an image, and the first six images of its generator code 32 to 37 with jobs of at most 3,064 cycles, so ``sim-full-upgrade`` can pass while the 40-cluster job of row 41 is longer (3,092 cycles from its first section word, 3,521 for the first job of a run).
     - low
     - Open. Sparse images with all 40 clusters run in ``sim-sparse-upgrade``, but none near 18,432 tokens.
     - ``profile1_rate_small`` at 344.6 M tokens/s and ``profile1_rate_skewed`` at 353.1 M tokens/s on the upgrade build; control testbench job cycles
   * - 44
     - The growth limit is checked on ``engine_loop``, ``engine_tables`` and ``table_builder``, which hold more than the specification's units. ``engine_loop`` also holds the rANS update, hybrid-uint values and LZ77 copies. The map write fold alone grows from 64 to 76 LUT4 sites (+18.8%), and the cone of context selection and fold into the map address from 177 to 190 (+7.3%), where the whole modules show +0.3% and +4.2%.
     - low
     - None needed, because context selection and the cluster map stay within a tenth. The run record gives the cone figures beside ``make unit-growth``.
     - ``make unit-growth``; Yosys cone counts of ``map_address`` and ``map_address_a`` in both builds
   * - 45
     - No profile-1 case has a segment table error, so the builder never checks a profile-1 section without a load, and every control run of the profile-1 set reports no check job. A copy of ``table_builder`` that drops the profile on a check passes every committed profile-1 case.
     - low
     - Three profile-1 codestreams with a table error, two with good sections and one with a map index of 40, each followed by a good image. They end with ``BAD_SEGMENT_TABLE`` and ``BAD_CONTEXT_MAP`` as the model gives them, and the planted copy fails with 3 errors.
     - ``profile1_table_errors`` in ``make -C sim/control upgrade-budget``; the same codestreams in the top-level ``cases`` test
```
