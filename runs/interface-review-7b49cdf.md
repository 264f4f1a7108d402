# Interfaces changed since release 1.0: tests and planted faults

RTL of 7b49cdf, the head of main after the far-side reset refusal, the link-clock pipelining with its reset copies and the `UPGRADE_SLOT` build. The new tests are at 92178c1 and 102da47 (first-cycle sweeps), e0d40d5 (link reset sweeps, rerun at 401633c with the same results) and ea714d5 (bounded check of the flush order), which change no RTL. SymbiYosys with Yosys 0.69 and yices. Verilator 5.046.

We read each changed port against the Clock crossings, Engine I/O and Link parts of the specification and the unit interface note, and tested three things at each: back-pressure at every beat, a reset of either side in each phase of a transfer, and a transfer offered in the cycle a reset asserts, in the cycle it releases and in the cycles after.

## Existing suites at 7b49cdf

The framer and sender commit 212b95e had not been through the first-cycle, engine I/O, link or top-level tests. All of them pass on the head.

| Suite | Result |
|---|---|
| `make -C sim first-cycle` | 68 passed, 1 known failure (`rings_far_resets`) |
| `make -C sim sim-short` | model self-tests, 11 of 11 short top-level tests, `tb_boot`, and the first-cycle runs with the first new ones (82 passed, 2 known failures) |
| `make -C sim sim-short-upgrade` | `profile0`, `profile1`, `profile_limits` pass |
| `make -C sim/engine_io` | lint clean, 3 `slot_reader` and 3 `output_rings` runs pass |
| `make -C sim/common` | lint clean, 5 `dc_fifo` and 2 `handshake` runs pass |
| `make -C sim/link test` | 15 runs pass, frames equal to the model, 3 planted beat faults and the planted frame faults caught |
| `make -C sim/link_rings test` | 20 runs pass, 849 frames of 288 segments equal to the model, planted length faults caught |

## New tests

- `fifo_phases` (binary `phases`) drives a `dc_fifo` through 81 pairs of valid and ready patterns, one bit per beat, then stops the reader, then asserts one reset at each sixteenth of either clock's period (128 resets) and a second reset of either side a quarter period further into each flush (256 resets). It checks that an offered word stays on offer under back-pressure, that a stopped reader lets exactly 2^DEPTH_LOG2 + 2 words in, that `write_ready` stays low for three write edges after the read reset falls, and the flush bound.
- `handshake_phases` (same binary) does the same for a `handshake`, with a source, destination or double reset at each eighth of a source period across ten source periods after a take (240 resets), and checks the three-cycle hold of `source_ready` after a destination reset.
- `rings_phases` asserts an engine reset at each sixteenth of a link period inside a read run and a link reset at each sixteenth of an engine period (64 of each), then a second reset of either domain an eighth of the two periods further into each flush (192). It checks each entry's place in its ring, the flush bound and the ring interface rule that no read is made from the second cycle of a flush. With `+strict` it also fails on any read made after an engine reset asserted and on `ring_room` after a link reset asserted.
- `skew_phases` and `skew_rings` rerun the FIFO and ring sweeps with `sync_bit_skew.sv` in place of `sync_bit`. Each change of a bit reaches the first stage a random 0 to `+sync_skew` ns later, drawn per bit, with `+sync_skew` just under the faster of the two periods, so a word that changes in several bits can be sampled torn.
- `sim/link/reset_sweep.sh` runs `tb_link` with the link reset in each of 32 link cycles in a row, `sim/link_rings/reset_sweep.sh` runs `tb_link_rings` with an engine or a link reset in each of 24, held 2 to 9 link cycles.

```
phases_fetch: periods 10.000/11.111 ns, phase 5.300 ns; 8070 words in patterns, capacity 514, 128 phase resets, 256 resets inside a flush; 39563 words read, 14070 dropped; 1639 offers in reset, 320 in a first cycle, 20652 held beats checked; longest flush 126.5 ns; 0 failures
phases_release_fast_destination: periods 11.111/3.300 ns, phase 1.200 ns; 907 words in patterns, 240 phase resets; 3843 words received, 41 lost to destination resets; 396 offers in reset, 38 taken in a first cycle, 1201 held beats checked; 0 failures
rings_phases: periods 11.111/6.667 ns, phase 2.300 ns; 257 engine resets, 257 link resets; 2559 reads made, 1231 dropped; at most 3 reads made after an engine reset asserted, the last 3 link edges after it; ring_room high at most 4 engine edges into a link reset; 192 resets inside a flush, longest flush 163.6 ns; 0 failures
first-cycle: 88 passed, 0 failed, 2 known failures
reset sweep: 32 of 32 runs pass
reset sweep: 48 of 48 runs pass
```

| Run | Result at 7b49cdf |
|---|---|
| 8 `phases_*` FIFO runs (image, request, complete, fetch, acked shapes) | pass, longest flush 55.0 to 126.5 ns, capacity 514 and 18 |
| 3 `phases_release*` handshake runs | pass |
| `rings_phases`, `_fast_link`, `_fast_engine` | pass, longest flush 89.1 to 163.6 ns |
| 4 `skew_*` FIFO runs | pass, longest flush 61.6 to 156.9 ns |
| `skew_rings`, `skew_rings_fast_link` | pass, longest flush 159.6 and 183.8 ns; up to 4 reads after an engine reset and 5 engine edges of `ring_room` into a link reset |
| `rings_phases_strict` | fails, listed as a known failure |
| link reset sweep | 32 of 32 pass |
| link and ring reset sweep | 48 of 48 pass |

## Planted faults

Each new test was run on a copy of the RTL with one fault planted (`make -C sim/first_cycle planted-phases` for the first five).

| Fault | New test | Existing runs |
|---|---|---|
| FIFO room after a push one word short | 4 of 4 `phases_*` fail (`write_free 1 with write_ready 0`) | 12 of 25 FIFO runs fail |
| FIFO output register loads while its word is held | 2 of 2 fail (`read_data changed ... under back-pressure`) | not run |
| handshake far-reset synchronizer of two stages | `phases_release_fast_destination` fails (`source_ready high 3 source edges after the destination reset fell`) | 4 of 4 handshake runs pass |
| ring `may_read` without `read_busy` | `rings_phases`, `_fast_link` and `skew_rings` fail | 5 of 5 `rings*` runs pass |
| FIFO read pointer crossed in binary | 4 of 4 `skew_*` FIFO runs fail (`write_free 516 with write_ready 0`) | 8 of 8 `phases_*` FIFO runs pass |
| framer keeps `read_enable` through its reset | 28 of 32 sweep runs fail (`read of empty ring 6`) | `link-reset` passes |
| ring run not cut by a flush (`run_cut` without `read_busy`) | 9 of 48 sweep runs fail (`read of empty ring 13`) | `engine-reset`, `engine-reset-slow`, `link-reset` pass |

These faults passed every run they were tried on, and are not in the list:

| Fault | Runs that pass |
|---|---|
| FIFO write side clears its pointer before the echo | 4 `skew_*` and 8 `phases_*` FIFO runs |
| FIFO write side leaves its release before the echo falls | `phases_image`, `phases_fetch`, `phases_acked_fast_read`, 4 `skew_*` FIFO runs, 25 existing FIFO runs |
| FIFO flush released while `read_request` is seen | `phases_image`, `phases_fetch`, `phases_acked_fast_read` |
| FIFO write pointer crossed in binary | 4 `skew_*` and 8 `phases_*` FIFO runs |
| `flush_handshake` clears before the echo | `rings_phases` (3 runs), `skew_rings` (2), 5 `rings*` runs |
| `flush_handshake` leaves its release before the echo falls | same runs |

From the RTL we take the reasons to be these. A pointer that moves one step a cycle is torn for one cycle at most, and an empty flag formed with `!=` cannot pass the true pointer in that cycle. A read side clears its pointer for as long as it sees the flush level, and the level rises with the reset, so an early clear on the write side is not used. The flush order therefore rests on the argument in the Clock crossings part (Flush) alone.

## Bounded check of the flush order

`sim/crossing_proof` checks `flush_handshake` with SymbiYosys (multiclock, yices, 80 steps). Both clocks are free, both resets start asserted, and a reset asserts at any step and falls only just after the second rising edge of its clock that saw it. A write pointer moves while the write side takes words. The assertion is that the write side clears a pointer that has moved only while the read side is busy.

| Task | Result at 7b49cdf | With a planted fault |
|---|---|---|
| `resets_apart` (a reset asserts only while both sides are at rest) | pass, 80 steps, 8 s | fails at step 37 with the clear before the echo, at step 30 with the early release |
| `any_resets` | fails at step 32, listed in `sim/crossing_proof/known_failures.txt` | |
| `any_resets`, copy of `flush_handshake` with the read reset carried through a three-stage `reset_sync` as in `dc_fifo` | fails at step 39 | |

The trace of `any_resets`: a read reset during the echo drops `read_flush` and raises `read_request`. The write side still sees the old echo, clears and releases before `read_request_seen` rises. The read side, out of reset, still sees the old `write_flush` and echoes once more. The write side returns to rest, takes a word, raises `write_flush` for the request and finds the second echo already high, so it clears the moved pointer two steps later while `read_busy` is low. The trace of the copy needs no read reset: a write reset in the release raises `write_flush` under the old echo, and a second write reset five write edges later meets the read side's late echo in the same way. Both are design review row 40.

## What failed

`rings_phases_strict` fails as the README's known issue says. The ring read is now allowed by `may_read`, a register set a cycle ahead, so the read in the first link cycle of a flush is made. That read and the two link cycles before the flush level arrives give reads up to three link edges after the engine reset asserts, and four when the level's bits arrive late in the skew runs. Their entries are whole.

```
FAIL rings_phases_strict 3399646: read made 1 link edges into an engine reset
FAIL rings_phases_strict 3412982: read made 3 link edges into an engine reset
FAIL rings_phases_strict 6761652: ring_room 111111 4 engine edges into a link reset
```

A link reset of one cycle in `tb_link_rings` (`+reset_length=1`) hangs the link on every seed tried (6000, 6001, 6002, 6008, 6016). The testbench asserts the reset just after an edge and releases it at the next, so no edge samples it high. The asynchronous reset copies reset the framer, sender and credit receiver, but the epoch flop samples `link_reset` on the clock and keeps its value, so the receiver never adopts a new epoch. The same runs fail at a42a727, before the copies. `reset_sync` holds every domain reset high at two rising edges at least, so this input cannot reach the link. The sweeps start at two cycles. A copy of the testbench that prints the epoch around the reset shows it:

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

- The skew model moves the arrival of each bit, not the clock edges, and draws a new delay per change. It cannot show the torn transfer of a far reset that asserts just before an edge (README Known issues).
- No synthesis, place and route or out-of-context run. The tests change no RTL.
- The flush-order check is bounded at 80 steps, not a proof, and covers `flush_handshake` and one copy of it. `dc_fifo` itself was not checked formally, and neither was the read side's clear.
- `UPGRADE_SLOT` was checked by reading every instance of the eleven modules that declare it (each passes it on) and by the upgrade build's short tests. The upgrade build's other targets were not run.
- Nothing checks that `link_core` holds `acked_valid` and `acked_image` while `acked_ready` is low. We read the beat logic, which holds both until the beat moves, and `tb_link` checks the beats taken.
- The reset sweeps, the bounded check and the planted faults are outside CI (`make -C sim/link reset-sweep`, `make -C sim/link_rings reset-sweep`, `make -C sim/first_cycle planted-phases`, `make -C sim/crossing_proof check planted`). The new first-cycle runs are in `make first-cycle` and so in CI. The suite took 71 s with them and 40 s without, three runs at a time, from an empty build folder.
