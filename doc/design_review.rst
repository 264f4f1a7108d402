Design review
=============

Each row is a case that broke the plan, its severity, the fix and the test or run that covers it. An open fix is listed in the known issues. Rows 1 to 25 come from the plan and its revision, rows 26 to 33 from two later changes (short last frames, done after the link's acknowledgement), and rows 34 to 58 from the interfaces changed for each later release (``runs/interface-review-7b49cdf.md``, ``runs/review-upgrade-7b49cdf.md``, ``runs/review-output-path-b7664b9.md``).

.. list-table::
   :header-rows: 1
   :widths: 4 32 7 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With two banks in all four engines only two images are in flight, and an image with 4 dense groups among 20 background groups reaches about 135 M tokens/s.
     - high
     - 128x128 groups, tables loaded per engine (eight images in flight), largest segment first.
     - Rate run ``rate_skewed``
   * - 2
     - Two fixed 8 MB codestream slots. Alternating 8 MB and 1 MB codestreams give 50.6 MB/s in and about 202 M tokens/s out.
     - high
     - The 32 MB is a ring of codestream space, released in ring order.
     - Rate run ``rate_alternating``
   * - 3
     - Plain round-robin gives the host one burst in 25 on dense images, about 70 MB/s against 90.
     - medium
     - The writer gets every third burst while it holds at least 128 bytes.
     - SDRAM unit test ``rate``; rate run ``rate_dense``
   * - 4
     - Two output queues per engine interleave six slots' tokens, but a frame carries one group, so the framer sends one-token frames or deadlocks.
     - high
     - One ring per slot, three tokens an entry, with a packing register.
     - Top-level test ``slots_busy``; ``sim/output_path``
   * - 5
     - A bad CRC drops a frame and the next 15, credit messages keep the old acknowledgement, and the replay buffer fills.
     - high
     - Expected number and resend flag every microsecond, rewind on the flag or a stalled acknowledgement, retrain only when messages stop.
     - Murphi message model; top-level test ``link_errors``
   * - 6
     - The host announces 4 MB, sends 1 MB and stops. Its next register read is taken as image data.
     - high
     - Packets of at most 1 KB with a sync header, an abort command and a timeout, and a key word for protected writes.
     - Top-level test ``host_protocol``; host unit test
   * - 7
     - A flipped bit makes a group need more bytes than it has, and the slot bubbles for ever, holding its bank and ring space.
     - high
     - Zeros past the segment's end with an overrun flag, a token limit, and the table checked at parse time.
     - Top-level test ``cases``; engine testbench, every segment error code
   * - 8
     - A group's last burst brings bytes of the next group, which the next group on that slot starts on, or the reader never has 33 bits.
     - medium
     - Byte count and last-word flag per FIFO word, discard to the last word before the next segment.
     - Slot reader testbench; top-level test ``cases``
   * - 9
     - An engine reset alone leaves the SDRAM readers running, so the next group decodes stale bytes or an opened image is never released.
     - high
     - The engine reset is carried to the SDRAM domain as an acknowledged abort.
     - Control ``engine_reset_load``; SDRAM test ``engine``; top-level ``resets``
   * - 10
     - A link reset alone restarts the sequence number while the receiver expects the old one, and groups lose tokens silently.
     - medium
     - Sync word with the next number and an epoch, a frame index per segment, abort frames for touched images.
     - Murphi message model; link testbench reset; top-level ``resets``
   * - 11
     - With 30% of values copied in copies of 8, the engines give 335 M tokens/s before any other bubble.
     - medium
     - A copy is at least 64 values long (at most 3.0% of turns).
     - Rate run ``rate_lz77``
   * - 12
     - An 85-entry dual-clock ring's pointer wraps from 84 to 0 and changes six Gray bits at once, so the link can read a wrong level.
     - high
     - Rings of 64 entries at release 2.0, and single-clock rings of the plan's 85 entries in the output path.
     - Ring testbenches of release 2.0; superseded by the output path (rows 46 to 50)
   * - 13
     - A retrain with undelivered frames: a sync word with the next number frees them, one with the oldest duplicates delivered frames.
     - high
     - The receiver adopts the number only at a new epoch, and the transmitter resumes from its acknowledgement.
     - Murphi message model, whose two flawed sync rules fail; ``tests/cases/link``
   * - 14
     - A corrupt table gives a segment size 0, and its slot waits for ever.
     - high
     - Contiguous table, sizes of at least 4 bytes, checked whole first.
     - Case ``short_segments``; planted fault M06
   * - 15
     - A dense group holds its bank for 1.1 ms, so two banks per engine cannot reach 340 M tokens/s.
     - high
     - Group planes are split into segments of whole block rows, each with its own rANS stream.
     - Rate run ``rate_skewed``
   * - 16
     - With the link stopped the host fills the ring, and the next data packet stalls the port, so link enable, abort, reset and status reads cannot reach the card.
     - high
     - Space reserved at the start or the image refused, its data discarded, and a free-space register.
     - SDRAM test ``run-full``; host refusal test; top-level ``ring_full``
   * - 17
     - An SDRAM reset flushes the fetch FIFOs in mid-segment, and the slots wait for a last word that never comes.
     - high
     - An acknowledged abort into the engine domain that ends active segments.
     - Engine testbench SDRAM resets; control memory abort; top-level ``resets``
   * - 18
     - Segments of up to 4,096 tokens still hold a bank for 273 us, limiting the output to 163 M tokens/s.
     - high
     - The encoder cuts segments at 1,024 tokens (about 68 us a bank).
     - Rate run ``rate_skewed``
   * - 19
     - An SDRAM reset flushes a slot's FIFO with 952 bytes of its segment queued, nothing tells the slot, and the abort is never acknowledged.
     - high
     - Each slot reader reports a flush, and the loop ends the segment aborted (code 14).
     - Engine testbench flushed FIFOs; top-level ``resets``
   * - 20
     - A reset flushes the whole last segment of an image already reported done, and the log shows the image good.
     - high
     - Retire only after the link has acknowledged every segment, and aborted after a link reset in that window.
     - Top-level ``retire_window``; control link reset runs
   * - 21
     - A plane of 256 all-zero blocks in frames of 84, 84, 84 and 4 tokens gives the link 300 M tokens/s.
     - medium
     - A last frame carries only the payload words its tokens need.
     - Rate runs ``rate_sparse``, ``rate_mixed``
   * - 22
     - One table builder takes about 62 us an image, so a 24-group image of 18,432 tokens reaches about 299 M tokens/s.
     - medium
     - Decode during the copy, overlapped clusters, one load for every engine.
     - Control ``section_worst``, ``sparse_sequence``; rate run ``rate_small``
   * - 23
     - An image ends short of a 128-byte boundary and the host pauses, so it is never written.
     - medium
     - The writer sends the oldest unwritten image's last words as a short burst.
     - SDRAM unit test ``gather``
   * - 24
     - With 64 images held the ring refuses an image that the free-space register says fits.
     - low
     - Zero free bytes with 64 images held, and a re-base word after a reset.
     - SDRAM tests ``refuse``, ``bridge``; host start-count test
   * - 25
     - Refresh waits for the burst in progress and one granted ahead, 15.74 us against 15.625.
     - low
     - None needed: the worst gap is 1,537 cycles.
     - SDRAM test ``refresh`` (1,536 cycles), planted 1,550-cycle period
   * - 26
     - Beats counted with "equals": stale beats of a cut image reach an image that reuses its number, and it never retires.
     - high
     - The count is compared with ``>=``.
     - Control testbench stray beats
   * - 27
     - A touched image's late beats retire a later image that reuses its link number.
     - medium
     - Numbers only for images that pass their checks, and the number fence.
     - Control testbench number checks; ``link_images`` model
   * - 28
     - The finish rule drops the bank clause, the tag is reused during a second load, and the next image decodes with the old tables.
     - medium
     - None needed in the RTL, which keeps the bank clause.
     - Control testbench bank checks
   * - 29
     - The receiver takes a frame's length from a damaged token count.
     - medium
     - Kind and count must agree, and the word after the tail must not be a body word.
     - Receiver model and link self-test; ``model/tests/test_link.py``
   * - 30
     - With the link disabled, a full output ring gives its slot no turns, so the SDRAM reset's drain never ends.
     - medium
     - Control purges the output rings for the whole SDRAM abort.
     - Top-level ``sdram_reset_link_off``
   * - 31
     - A touched image retires done, and images still parsing are touched.
     - low
     - Aborted event, and only images with a segment handed out are touched.
     - Control link reset checks; top-level ``retire_window``
   * - 32
     - Frames can follow every two words, unstated to the receiver.
     - low
     - The interface specification states it.
     - Receiver model; sparse top-level tests
   * - 33
     - Any 16 frames in a row must carry 39.1 tokens on average for 340 M tokens/s, so the link holds an all-zero image 8 pixels tall to about 139 M tokens/s.
     - low
     - None. The budget is stated, and such images leave at 112 M tokens/s.
     - Link testbench rates of 256- and 168-token segments
   * - 34
     - An engine reset during a ring read run is followed by up to three reads, and a link reset leaves ``ring_room`` high for up to four engine edges.
     - medium
     - Open at release 2.0, superseded by the output path.
     - ``rings_phases_strict`` at release 2.0, now ``frame_fifo_strict``
   * - 35
     - A one-cycle link reset that no edge samples clears the framer, sender and credit receiver but not the epoch, and the link retrains without end.
     - low
     - None needed: ``reset_sync`` holds the reset for two edges at least.
     - ``make -C sim/link_rings reset-sweep`` at 7b49cdf, 48 of 48
   * - 36
     - ``control_link_reset_unmarked`` passes both control first-cycle runs, because they hand out no segment.
     - medium
     - Open.
     - ``make -C sim/first_cycle planted``, 25 of 26 at 4475d67; ``retire_window`` fails on the fault
   * - 37
     - Single-point reset runs pass with a framer that reads through its reset.
     - medium
     - Reset sweeps.
     - ``make -C sim/link reset-sweep``
   * - 38
     - The handshake runs pass with a two-stage far-reset synchronizer.
     - low
     - ``handshake_phases`` checks the three-cycle hold.
     - ``make -C sim/first_cycle planted-phases``
   * - 39
     - Flush-order faults and a binary FIFO write pointer pass every zero-delay run.
     - medium
     - Bounded checks of ``flush_handshake`` and of a ``dc_fifo`` whose synchronizer bits may arrive a step apart (``fifo_order``).
     - ``make -C sim/crossing_proof planted``, 6 of 7 (the early clear in ``dc_fifo`` missed)
   * - 40
     - A reset during a flush's echo lets the write side take an earlier echo for the next flush and clear a moved pointer.
     - medium
     - Flush levels are registers without reset that move only at edges in four-phase order. A write reset in the release waits for the echo to fall, and a read reset only raises the request.
     - ``make -C sim/crossing_proof check``, task ``any_resets`` (failed at step 32 before)
   * - 41
     - A sparse 24-group image coding 40 clusters waits 429 cycles for its first section word behind a table read and is 3.2 us short of 340 M tokens/s.
     - medium
     - The parse hold keeps the parser's reads behind a first load that has its banks (c6a172f). A later load of an image with a number can still wait for a table chunk.
     - ``make -C sim/control upgrade-budget`` (``sparse_planes_p1``); top-level rate case ``small_p1``
   * - 42
     - No test puts both profiles into the two banks of one engine.
     - low
     - A top-level test alternating 21 profile-0 and 21 profile-1 images.
     - ``make -C sim sim-profile-mix`` in CI
   * - 43
     - ``profile1_rate_small`` never loads a 40-cluster section near 18,432 tokens.
     - low
     - The full-length case ``small_p1``: 32 images of 24 groups, each with all 40 clusters, 18,432 to about 19,100 tokens.
     - ``sim-full-upgrade`` ``small_p1``
   * - 44
     - The growth limit is checked on whole modules, which hide the map write fold's +18.8%.
     - low
     - None needed: context selection and the map stay within a tenth.
     - ``make unit-growth``; cone counts in ``runs/review-upgrade-7b49cdf.md``
   * - 45
     - No profile-1 case has a table error, so a builder that drops the profile on a check passes.
     - low
     - Three profile-1 codestreams with table errors.
     - ``profile1_table_errors``; top-level ``cases``
   * - 46
     - An engine-domain reset while segments of an image are open at the receiver. With no per-slot table in the link and frames of other segments still queued, nothing closes the segments that the receiver has begun.
     - high
     - The link sends one reset frame (kind 3) behind every frame published before the reset, and the receiver ends every open segment of the epoch. Control still reports every open image aborted and fences every number.
     - ``messages-engine-reset`` of ``make model``; top-level ``engine_reset_open``; output path testbench engine resets
   * - 47
     - A link-domain reset while a short last frame of an ended segment waits in a ring or a full frame FIFO. The flush loses it, the segment gets no abort, and its image waits for a beat that never comes.
     - high
     - Control marks every listed image with a segment handed out as touched and retires it aborted. The epoch ends the segment at the receiver.
     - Top-level ``link_reset_held``; output path testbench ``link-reset-held``
   * - 48
     - After a link-domain reset the engines close their cut segments and take the image's later groups, whose frames reach the receiver in the new epoch.
     - medium
     - None in function. Later segments are new segments to the receiver, and the host sees the image aborted. The specification states it.
     - Top-level ``link_reset_later``
   * - 49
     - A 100-token segment gives frames of 84 and 16 tokens. A head entry with only the slot and an entry count gives the second frame a count of 16 to 18, and the last frame has no result or identity.
     - medium
     - Head entries carry every header and tail field except the sequence number and CRC, and the engine side counts frame indices.
     - Top-level ``segment_residues`` and the frame-count rule of every test; output path testbench ``*-lengths``
   * - 50
     - The budgets still gave 142 block RAMs, 47,000 LUTs, a mover rate of 270 million tokens a second and a copy wait of 30 cycles.
     - low
     - 158 blocks (76%), about 49,000 LUTs, about 260 million tokens a second a mover, a copy wait of up to about 175 cycles, which a ring with 57 free entries covers.
     - Engine out-of-context synthesis at 97e78f1 (8,518 LUTs an engine); output path testbench ``reader-in-step`` runs
   * - 51
     - The fence collects ``output_clear`` from the hold's first cycle, so an engine seen low then counts as clear whatever its write port holds, and the 64-cycle hold covers nothing. The fence holds only by about four cycles of retire path.
     - low
     - An engine counts as clear only when seen low after the hold (f82383b).
     - ``make -C sim/review fence``: no fenced frame written with the request up in five top-level tests; the margin traced, not simulated
   * - 52
     - No top-level test fails when the fence skips its ``output_pending`` wait, although 29 abort frames of a fenced number then reach a frame FIFO with the request up in ``sdram_reset_link_off``.
     - low
     - ``sim/review/fence_checks.sv`` bound into the top-level build fails a frame of a fenced number written while the request is up.
     - ``make -C sim/review fence-planted``: the check fails with 29 frames
   * - 53
     - After an engine-domain reset, a build whose last entry arrives within about four link cycles is still published, ahead of the reset frame. Nothing is lost, because control aborts every open image.
     - low
     - None in the RTL. The specification states it.
     - Trace only
   * - 54
     - An engine-domain reset during a link-domain reset's flush, or one followed by a link reset within about 30 link cycles, gives no reset frame. The new epoch ends every segment.
     - low
     - The specification states that the epoch stands in, and the testbench should accept it.
     - ``make -C sim/review overlap``: 14 of 44 runs fail with that message alone, listed
   * - 55
     - An engine-domain reset just after control hands over an image's done event, once the ring has its release, flushes the control event FIFO. The ring reports the image only released, and its log entry stays opened.
     - high
     - The FIFO's write side takes the bridge-domain reset, and an intake register refuses control events from the engine-domain reset to the cycle after it. Control sends the release only once the event has gone.
     - ``make -C sim/host run``, host first-cycle runs and the control testbench's release check; top-level ``engine_reset_retire``
   * - 56
     - A bridge-domain reset cuts an erase, the part goes on erasing, and the window sends the next page read at once. The part ignores it, ``FLASH_BUFFER`` reads ``0xFF`` with no flag, and a program would be dropped and reported done.
     - medium
     - Every command first polls until the part is idle, and a part still busy at the give-up time ends it unsent with the timeout bit.
     - ``make -C sim/host run`` and ``flash-window``; top-level ``flash_cut_erase``
   * - 57
     - 256 link-domain resets with no training between them bring the epoch round to the receiver's while it expects 49, so it keeps 49 and the link retrains without end.
     - high
     - The epoch advances at a reset only if the transmitter has run in it.
     - ``make model`` (``messages-quick-resets``, ``epoch-every-reset``); ``quick-link-resets`` of ``sim/link``; top-level ``link_reset_epoch``
   * - 58
     - An SDRAM-domain reset cancels the read of a next segment waiting in its slot, which then starts it and waits for words that never come, so the abort's drain never ends.
     - high
     - A next entry that sees its FIFO flush starts cut and ends aborted. Images of fewer than 48 segments are not queued, because a next segment waits for its own slot.
     - ``engine_tb`` runs 11 and 12; control ``sparse_sequence`` and ``queue_beside_small``; rate runs ``twogroup``, ``fewgroup`` and ``alternate``
