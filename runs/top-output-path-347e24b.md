# Top-level tests of the output path

We added four top-level tests for review rows 12 to 15 and ran every top-level test on the new output path. The figures below come from two RTL states:

- the release 2.0 RTL of f8bfd4b with the new receiver model (t-models at cde096f), to see which new checks the old design fails;
- the merge 5a12b00 of the engine side (3cb26f6), the frame FIFO and framer (eeba9e7) and the receiver model (cde096f), with the testbench of 347e24b.

The testbench changes are in sim/top (tb_top.sv, tb_tests.svh, sim_cases.sv), the case generator sim/top/make_residue_cases.py and the make rules in sim/Makefile.

## Tests added

| Test | Review row | Seconds at 347e24b |
|---|---|---|
| `engine_reset_open` | 12 | 12 |
| `link_reset_held` | 13 | 8 |
| `link_reset_later` | 14 | 10 |
| `segment_residues` | 15 | 20 |

All four run in `make -C sim sim-short`. Every test now also checks that each whole segment arrives in `n / 84 + 1` frames and that no segment stays open at the receiver once the expected images are in.

## Results on the new output path

Command: `SIM_JOBS=2 sim/top/run_tests.sh build/sim/top/tb_top build/sim/top/logs sim/top/known_failures.txt <tests>` with the binary of `make -C sim build/sim/top/tb_top` (the sim-short list), then `make -C sim sim-short-upgrade` and `make -C sim sim-profile-mix`.

| Test | 5a12b00 | Seconds |
|---|---|---|
| smoke | pass | 9 |
| cases | pass | 81 |
| flash | pass | 16 |
| host_protocol | pass | 40 |
| link_errors | pass | 24 |
| slots_busy | pass | 12 |
| resets | pass | 56 |
| ring_full | pass | 76 |
| retire_window | pass | 15 |
| sdram_reset_link_off | pass | 14 |
| sdram_reset_long | pass | 32 |
| profile_rejected | pass | 7 |
| engine_reset_open | pass | 12 |
| link_reset_held | pass (347e24b) | 8 |
| link_reset_later | pass | 10 |
| segment_residues | pass | 20 |
| profile0 (upgrade build) | pass | 78 |
| profile1 (upgrade build) | pass | 42 |
| profile_limits (upgrade build) | pass | 11 |
| cases from profile_mix.list (upgrade build, 347e24b) | pass | 137 |

Lines from the new tests' logs:

```
engine_reset_open: 11 segments open at the receiver as the engine reset asserted at 239680765
engine_reset_open: 1 reset frames; of the segments open at the reset 0 ended by their last frame, 0 by an abort frame, 11 by a reset frame, 0 by a new epoch
link_reset_held: receiver holds 16 frames, 0 slots busy, frame FIFO frame 1, log state 3, 16 of 128 segments at the receiver before the link reset at 256974223
link_reset_held: back_to_back held at the link reset: log state 6 mask 4000, 16 of 128 segments at the receiver
link_reset_later: residues 0 at the link reset: log state 6 mask 4000, 5 segments whole before the reset, 179 after, 17 late aborts
segment_residues: 84 of 84 last-frame token counts seen whole
segment_residues: 432 segments and 56584 tokens matched, 2 images
```

The 17 late aborts of `link_reset_later` are the abort frames that the engine side writes in the new epoch for segments that the receiver had already ended at the epoch change. The scoreboard takes such a token-free abort frame only for a segment of a touched image that it holds as seen and not whole.

## The new checks against a wrong design

On the release 2.0 RTL the engine reset test fails as it should, because the old framer closes each open segment with an abort frame and sends no reset frame:

```
engine_reset_open: 8 segments open at the receiver as the engine reset asserted
0 reset frames; of the segments open at the reset 0 ended by their last frame, 8 by an abort frame, 0 by a reset frame, 0 by a new epoch
ERROR tb_top: no reset frame reached the receiver after the engine reset
ERROR tb_top: no segment open at the engine reset was ended by a reset frame
```

That binary was built from the release 2.0 RTL with `frame_fifo_shows_frame()` stubbed to 1, because the old core has no frame FIFOs. `link_reset_held` failed there only on its wait for idle slots, and the other two tests passed.

Wrong expectations and test faults, each run once with `+fault=NAME`:

| Fault | Test | Commit | Result |
|---|---|---|---|
| `frame_count` (one frame more expected per segment) | segment_residues | 221fab3 | fail, "segment 18: 228 tokens in 3 frames, expected 4" and more |
| `residue_gap` (count 41 left out of the tally) | segment_residues | 221fab3 | fail, "only 83 of 84 last-frame token counts arrived whole" |
| `late_reset` (reset after the whole image) | link_reset_later | 221fab3 | fail, "no segment of the image arrived whole in the new epoch" |
| `no_hold` (receiver keeps draining) | link_reset_held | 347e24b | fail, "no last frame held in a frame FIFO behind a full receiver" and 3 more |
| `link_reset_instead` (link reset in place of the engine reset) | engine_reset_open | 347e24b | fail, "no reset frame reached the receiver", "the receiver adopted a new epoch" |

The case generator refuses to write its list when a residue is missing. A copy with residue 7 left out of the count list and a fixed filler count stopped with `residues mod 84 missing: [7]` (exit 1).

Faults planted in copies of the RTL of 5a12b00 (build/plant/P*/rtl, one line each), built with `make -C sim build/plant/P<n>/sim/top/tb_top RTL_ROOT=build/plant/P<n>/rtl BUILD=build/plant/P<n>/sim`:

| Plant | Line | Test | Result |
|---|---|---|---|
| P1 | link_framer: the flush rise sets `reset_pending` to 0, so no reset frame is sent | engine_reset_open | fail: 11 of 11 segments open at the reset still open 200 us later, no reset frame, and the end check lists the segments left open |
| P2 | frame_mover: a last frame of 0 tokens carries result 1 | segment_residues | fail: 6 segments with result 1 (`cases` also fails, on one segment of dense_split) |
| P3 | control_unit: `link_touch` held at 0, so no image is touched by a link reset | link_reset_held | fail: the held image stays open (log state 3) after the link reset |
| P3 | the same | link_reset_later | fail: the image stays open (log state 3) after the link reset |

Each plant was run with `SIM_JOBS=1 sim/top/run_tests.sh build/plant/P<n>/sim/top/tb_top build/plant/P<n>/logs /dev/null <test>`.

## Not run

- `make -C sim sim-short` as one command: its first-cycle part builds the release 2.0 ring benches (rings, rings_phases, skew_rings), which drive the removed link side of output_rings and do not build on the new RTL. Their replacement is in sim/first_cycle on another branch.
- The netlist smoke test, coverage and the full-length rate runs.
