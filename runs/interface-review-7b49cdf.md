# Interfaces changed since release 1.0: tests and planted faults

RTL of 7b49cdf, the head of main after the far-side reset refusal, the link-clock pipelining with its reset copies and the `UPGRADE_SLOT` build. The new tests are at 92178c1 (first-cycle phase sweeps) and e0d40d5 (link reset sweeps), which change no RTL. Verilator 5.046.

We read each changed port against the Clock crossings, Engine I/O and Link parts of the specification and the unit interface note, and tested three things at each: back-pressure at every beat, a reset of either side in each phase of a transfer, and a transfer offered in the cycle a reset asserts, in the cycle it releases and in the cycles after.

## Existing suites at 7b49cdf

The framer and sender commit 212b95e had not been through the first-cycle, engine I/O, link or top-level tests. All of them pass on the head.

| Suite | Result |
|---|---|
| `make -C sim first-cycle` | 68 passed, 1 known failure (`rings_far_resets`) |
| `make -C sim sim-short` | model self-tests, 11 of 11 short top-level tests, `tb_boot`, and the first-cycle runs with the new ones (82 passed, 2 known failures) |
| `make -C sim/engine_io` | lint clean, 3 `slot_reader` and 3 `output_rings` runs pass |
| `make -C sim/common` | lint clean, 5 `dc_fifo` and 2 `handshake` runs pass |
| `make -C sim/link test` | 15 runs pass, frames equal to the model, 3 planted beat faults and the planted frame faults caught |
| `make -C sim/link_rings test` | 20 runs pass, 849 frames of 288 segments equal to the model, planted length faults caught |
| `make -C sim sim-short-upgrade` | `profile0`, `profile1`, `profile_limits` pass |

## New tests

- `fifo_phases` (binary `phases`) drives a `dc_fifo` through 81 pairs of valid and ready patterns, one bit per beat, then stops the reader, then asserts one reset at each sixteenth of either clock's period (128 resets) and a second reset of either side a quarter period further into each flush (256 resets). It checks that an offered word stays on offer under back-pressure, that a stopped reader lets exactly 2^DEPTH_LOG2 + 2 words in, that `write_ready` stays low for three write edges after the read reset falls, and the flush bound.
- `handshake_phases` (same binary) does the same for a `handshake`, with a source, destination or double reset at each eighth of a source period across ten source periods after a take (240 resets), and checks the three-cycle hold of `source_ready` after a destination reset.
- `rings_phases` asserts an engine reset at each sixteenth of a link period inside a read run and a link reset at each sixteenth of an engine period, four rounds each. It checks the ring interface rule that no read is made from the second cycle of a flush. With `+strict` it also fails on any read made after the engine reset asserted and on `ring_room` after the link reset asserted.
- `sim/link/reset_sweep.sh` runs `tb_link` with the link reset in each of 32 link cycles in a row, `sim/link_rings/reset_sweep.sh` runs `tb_link_rings` with an engine or a link reset in each of 24, held 2 to 9 link cycles.

```
phases_fetch: periods 10.000/11.111 ns, phase 5.300 ns; 8070 words in patterns, capacity 514, 128 phase resets, 256 resets inside a flush; 39563 words read, 14070 dropped; 1639 offers in reset, 320 in a first cycle, 20652 held beats checked; longest flush 126.5 ns; 0 failures
phases_release_fast_destination: periods 11.111/3.300 ns, phase 1.200 ns; 907 words in patterns, 240 phase resets; 3843 words received, 41 lost to destination resets; 396 offers in reset, 38 taken in a first cycle, 1201 held beats checked; 0 failures
rings_phases: periods 11.111/6.667 ns, phase 2.300 ns; 65 engine resets, 65 link resets; 937 reads made, 1162 dropped; at most 3 reads made after an engine reset asserted, the last 3 link edges after it; ring_room high at most 4 engine edges into a link reset; 0 failures
first-cycle: 82 passed, 0 failed, 2 known failures
reset sweep: 32 of 32 runs pass
reset sweep: 48 of 48 runs pass
```

| Run | Result at 7b49cdf |
|---|---|
| 8 `phases_*` FIFO runs (image, request, complete, fetch, acked shapes) | pass, longest flush 55.0 to 126.5 ns, capacity 514 and 18 |
| 3 `phases_release*` handshake runs | pass |
| `rings_phases`, `_fast_link`, `_fast_engine` | pass |
| `rings_phases_strict` | fails, listed as a known failure: reads up to 3 link edges into an engine reset, `ring_room` up to 4 engine edges into a link reset |
| link reset sweep | 32 of 32 pass |
| link and ring reset sweep | 48 of 48 pass |

## Planted faults

Each new test was run on a copy of the RTL with one fault planted (`make -C sim/first_cycle planted-phases` for the first four).

| Fault | New test | Existing runs |
|---|---|---|
| FIFO room after a push one word short | 4 of 4 `phases_*` fail (`write_free 1 with write_ready 0`) | 12 of 25 FIFO runs fail |
| FIFO output register loads while its word is held | 2 of 2 fail (`read_data changed ... under back-pressure`) | not run |
| handshake far-reset synchronizer of two stages | `phases_release_fast_destination` fails (`source_ready high 3 source edges after the destination reset fell`) | 4 of 4 handshake runs pass |
| ring `may_read` without `read_busy` | 2 of 2 `rings_phases` runs fail | 5 of 5 `rings*` runs pass |
| framer keeps `read_enable` through its reset | 28 of 32 sweep runs fail (`read of empty ring 6`) | `link-reset` passes |
| ring run not cut by a flush (`run_cut` without `read_busy`) | 9 of 48 sweep runs fail (`read of empty ring 13`) | `engine-reset`, `engine-reset-slow`, `link-reset` pass |

Two faults in the FIFO's flush were also tried and are not listed, because `phases_image`, `phases_fetch` and `phases_acked_fast_read` passed with each: the write side leaving its release without waiting for the echo to fall (the 25 existing FIFO runs passed too), and the flush released while `read_request` is still seen. With the read reset carried into the write side, neither changed a transfer in these runs.

## What failed

`rings_phases_strict` fails as the README's known issue says. The ring read is now allowed by `may_read`, a register set a cycle ahead, so the read in the first link cycle of a flush is made. That read and the two link cycles before the flush level arrives give reads up to three link edges after the engine reset asserts. Their entries are whole.

```
FAIL rings_phases_strict 3399646: read made 1 link edges into an engine reset
FAIL rings_phases_strict 3412982: read made 3 link edges into an engine reset
FAIL rings_phases_strict 6761652: ring_room 111111 4 engine edges into a link reset
```

A link reset of one cycle in `tb_link_rings` (`+reset_length=1`) hangs the link on every seed tried (6000, 6001, 6002, 6008, 6016). The testbench asserts the reset just after an edge and releases it at the next, so no edge samples it high. The asynchronous reset copies reset the framer, sender and credit receiver, but the epoch flop samples `link_reset` on the clock and keeps its value, so the receiver never adopts a new epoch. The same runs fail at a42a727, before the copies. `reset_sync` holds every domain reset high at two rising edges at least, so this input cannot reach the link. The sweeps start at two cycles.

A copy of the testbench that prints the epoch around the reset shows it:

```
probe cycle 6000 link_reset 0 framer_reset 1 epoch 1        (+reset_length=1)
probe cycle 6002 link_reset 0 framer_reset 0 epoch 2        (+reset_length=2)
segments 58 of 288 finished, 0 aborted, 26 cut without a frame; data frames 102 (0 short), last frames 58
rate: 2.275 tokens a link cycle over 4702 cycles, line busy 88.6%; resent 0, retrains 897
```

`make -C sim/first_cycle planted` fails: 20 of 24 faults are caught. Three name lines that the RTL no longer has (`rings_read_in_flush`, `rings_ready_in_flush`, `control_done_ready_in_reset`), and `control_link_reset_unmarked` (`link_touch` held low) passes both of its control runs, at a42a727 too. The control first-cycle test hands no segment out, so a link reset must touch none of its images and the test can only see an image touched wrongly. The top-level `retire_window` test fails with the same fault, and `resets` passes.

```
FAIL rings_read_in_flush: the text to replace occurs 0 times in rtl/engine/output_rings.sv
FAIL control_link_reset_unmarked: some runs passed with the fault planted
ERROR tb_top: value_extremes/0 in the window of the link reset: log state 3 mask 0000, aborted expected at 772388336
```

## Not run

- The new tests are not timed against the clock, so they cannot show the torn transfer of a far reset that asserts just before an edge (README Known issues).
- No synthesis, place and route or out-of-context run. The tests change no RTL.
- Nothing checks that `link_core` holds `acked_valid` and `acked_image` while `acked_ready` is low. We read the beat logic, which holds both until the beat moves, and `tb_link` checks the beats taken.
- `UPGRADE_SLOT` was checked by reading every instance of the eleven modules that declare it (each passes it on) and by the upgrade build's short tests. The upgrade build's other targets were not run.
- The reset sweeps are outside CI (`make -C sim/link reset-sweep`, `make -C sim/link_rings reset-sweep`), as is `planted-phases`.
