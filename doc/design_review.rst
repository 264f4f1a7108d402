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
