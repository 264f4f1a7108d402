# Top-level tests of the output path

We added four top-level tests for review rows 12 to 15, a reset sweep of them, and two rules that every top-level test now checks. Every top-level test passes on the joined output path at 4331b77, which merges the engine side, the frame FIFO and framer, the receiver model and the first-cycle benches of the new path. The testbench is in sim/top (tb_top.sv, tb_tests.svh, sim_cases.sv, run_tests.sh), the case generator in sim/top/make_residue_cases.py and the make rules in sim/Makefile.

## Tests added

| Test | Review row | What it shows |
|---|---|---|
| `engine_reset_open` | 12 | segments open at the receiver at an engine reset all end at a reset frame in the same epoch, and later images decode |
| `link_reset_held` | 13 | with the receiver full and every slot idle, last frames wait in a frame FIFO, and the image retires aborted after a link reset |
| `link_reset_later` | 14 | segments handed out after a link reset arrive whole in the new epoch, and the image is logged aborted |
| `segment_residues` | 15 | last frames of every token count from 0 to 83 match the model bit for bit |

All four are in `make -C sim sim-short`. `make -C sim sim-reset-sweep` runs them at 16 other seeds and reset points, and `sim-full` runs the sweep after its rate runs. Every test now also fails when a whole segment does not arrive in exactly `n / 84 + 1` frames, or when a segment stays open at the receiver after the expected images are in.

## Cause and fix in the testbench

A link reset ends a segment twice at the receiver when the engine side cut it: the new epoch ends its first frames, and the abort frame that the engine writes in the new epoch then arrives as a segment of one abort frame. The scoreboard matched a segment only once, so that abort frame "matched no expected image", which is how `link_errors` failed in the first top-level run of the joined path at 022ee6f. The scoreboard now takes one token-free abort frame for a segment of a touched image that it already holds as ended and not whole, and counts it as a late abort. A second such frame for the same segment still fails.

## Results

Command for the top-level tests: `SIM_JOBS=2 sim/top/run_tests.sh build/sim/top/tb_top build/sim/top/logs_<commit> sim/top/known_failures.txt <sim-short list>` with the binary of `make -C sim build/sim/top/tb_top`. Seconds are at 4331b77.

| Test | 5a12b00 | dfba8ad | bdfb655 | 4331b77 | Seconds |
|---|---|---|---|---|---|
| smoke | pass | pass | pass | pass | 6 |
| cases | pass | pass | pass | pass | 73 |
| flash | pass | pass | pass | pass | 18 |
| host_protocol | pass | pass | pass | pass | 37 |
| link_errors | pass | pass | pass | pass | 24 |
| slots_busy | pass | pass | pass | pass | 13 |
| resets | pass | pass | pass | pass | 44 |
| ring_full | pass | pass | pass | pass | 68 |
| retire_window | pass | pass | pass | pass | 14 |
| sdram_reset_link_off | pass | pass | pass | pass | 14 |
| sdram_reset_long | pass | pass | pass | pass | 26 |
| profile_rejected | pass | pass | pass | pass | 5 |
| engine_reset_open | pass | pass | pass | pass | 10 |
| link_reset_held | pass (347e24b) | pass | pass | pass | 7 |
| link_reset_later | pass | pass | pass | pass | 9 |
| segment_residues | pass | pass | pass | pass | 15 |
| sim-reset-sweep, 16 runs | not run | 16 pass | 16 pass | 16 pass | 6 to 12 each |
| sim-short-upgrade: profile0, profile1, profile_limits | 3 pass | 3 pass | 3 pass | 3 pass | 68, 37, 9 |
| sim-profile-mix | pass (347e24b) | pass | pass | pass | 141 |
| selftest, boot | not run | pass | pass | pass | |
| first-cycle (`make -C sim first-cycle`) | does not build | not run | 95 pass, 4 known failures | 95 pass, 4 known failures | |
| `SIM_JOBS=2 make -C sim sim-short` as one command | does not build | not run | pass (exit 0, 330 s) | pass (exit 0, 397 s with boot and first-cycle rebuilt) | |

5a12b00 merges the engine side at 3cb26f6, the frame FIFO and framer at eeba9e7 and the receiver model at cde096f with the testbench of 221fab3. dfba8ad, bdfb655 and 4331b77 are later merges of the same work, the last two with the first-cycle benches of the new path as well.

Lines from the new tests' logs at 5a12b00 (link_reset_held at 347e24b) and from the sweep at dfba8ad:

```
engine_reset_open: 11 segments open at the receiver as the engine reset asserted
1 reset frames; of the segments open at the reset 0 ended by their last frame, 0 by an abort frame, 11 by a reset frame, 0 by a new epoch
sweep, +reset_open=1 to 24: 2, 7, 16, 21 and 24 segments open, all ended by the one reset frame
link_reset_held: receiver holds 16 frames, 0 slots busy, frame FIFO frame 1, log state 3, 16 of 128 segments at the receiver before the link reset
back_to_back held at the link reset: log state 6 mask 4000, 16 of 128 segments at the receiver
link_reset_later: 5 segments whole before the reset, 179 after, 17 late aborts
sweep, +reset_after=1 to 96: 1/190, 13/180, 25/166, 48/128 and 98/63 segments whole before/after the reset
segment_residues: 84 of 84 last-frame token counts seen whole; 432 segments and 56584 tokens matched
```

## The checks against wrong designs

On the release 2.0 RTL (f8bfd4b with the receiver model of cde096f, `frame_fifo_shows_frame()` stubbed to 1 because the old core has no frame FIFO) `engine_reset_open` fails, because the old framer closes each open segment with an abort frame and sends no reset frame:

```
8 segments open at the receiver as the engine reset asserted
0 reset frames; of the segments open at the reset 0 ended by their last frame, 8 by an abort frame, 0 by a reset frame, 0 by a new epoch
ERROR tb_top: no reset frame reached the receiver after the engine reset
ERROR tb_top: no segment open at the engine reset was ended by a reset frame
```

Faults planted in copies of the RTL of 5a12b00, one line each, built with `make -C sim build/plant/P<n>/sim/top/tb_top RTL_ROOT=build/plant/P<n>/rtl BUILD=build/plant/P<n>/sim` and run with `SIM_JOBS=1 sim/top/run_tests.sh build/plant/P<n>/sim/top/tb_top build/plant/P<n>/logs /dev/null <test>`:

| Plant | Line | Test | Result |
|---|---|---|---|
| P1 | link_framer: the flush rise sets `reset_pending` to 0, so no reset frame is sent | engine_reset_open | fail: 11 of 11 segments still open 200 us after the reset, no reset frame, and the end check lists the segments left open |
| P2 | frame_mover: a last frame of 0 tokens carries result 1 | segment_residues | fail: 6 segments with result 1 (`cases` fails too, on one segment of dense_split) |
| P3 | control_unit: `link_touch` held at 0, so a link reset touches no image | link_reset_held | fail: the held image stays open (log state 3) |
| P3 | the same | link_reset_later | fail: the image stays open (log state 3) |

Wrong expectations, each run once with `+fault=NAME`:

| Fault | Test | Commit | Result |
|---|---|---|---|
| `frame_count` (one frame more expected per segment) | segment_residues | 221fab3 | fail, "segment 18: 228 tokens in 3 frames, expected 4" and more |
| `residue_gap` (count 41 left out of the tally) | segment_residues | 221fab3 | fail, "only 83 of 84 last-frame token counts arrived whole" |
| `late_reset` (reset after the whole image) | link_reset_later | 221fab3 | fail, "no segment of the image arrived whole in the new epoch" |
| `no_hold` (receiver keeps draining) | link_reset_held | 347e24b | fail, "no last frame held in a frame FIFO behind a full receiver" and 3 more |
| `link_reset_instead` (link reset in place of the engine reset) | engine_reset_open | 347e24b | fail, "no reset frame reached the receiver", "the receiver adopted a new epoch" |
| `late_abort_twice` (each late abort frame handed over twice) | link_reset_later | 4331b77 | fail, "link image 0 segment 19 (gx 36 gy 0 plane 2) matches no expected image" and more |

The case generator refuses to write its list when a residue is missing. A copy with residue 7 left out and a fixed filler count stopped with `residues mod 84 missing: [7]` (exit 1).

## Not run or not checked

- The plants and wrong expectations were run on the commits named, not again on 4331b77.
- The netlist smoke test, coverage, the four-state run and the full-length rate runs were not run. `link_reset_held` reads the frame FIFOs' `read_frame` by hierarchical name, so it has no netlist form.
