# Link epoch after many quick link-domain resets (12f5c14)

At 607d89e the epoch in `link_core` advanced at every link-domain reset release, modulo 256. With 256 resets and no training between them it came back to the epoch that the receiver held. The receiver then kept its expected number, the transmitter started again at 0, every credit message fell outside `[0, 0]` and the link retrained on the credit timeout without end.

The epoch now advances at a release only if the sender has run (state 2) since the last advance, which a flag beside the epoch records (baa61b3). The sender reaches state 2 only on an accepted credit message of its own epoch, and it sends no frame before that. Its sync words in that epoch therefore carry sequence number 0, and a receiver that holds the epoch expects 0 already. Because each advance needs a message that echoes the current epoch, the receiver holds the transmitter's epoch, the one before it, or none. The corner cases come out as follows:

- A sync word that is cut by a reset, damaged on the line, or lost 255 times in a row gives no credit message, so the epoch stays and the next sync word is adopted against the older epoch that the receiver holds.
- A retrain on the credit timeout resends the same epoch as before. In state 1 it resends number 0, and in state 2 it keeps the receiver's number as the retrain rule intends.
- The epoch no longer counts resets, and two sync words either side of a reset before the sender has run carry the same epoch. The rule also relies on the credit line delivering messages in order, which holds for one serial line.

We chose this over the rule of advancing once a sync word of the current epoch has been sent. That rule still wraps when 255 sync words in a row are lost, each followed by a reset, and it has to follow a sync word through the sender's pipeline.

## Unit test

`quick-link-resets` in `make -C sim/link test` gives 256 link resets of four cycles, 20 cycles apart, from link cycle 8,000 (seed 5, 20 segments a slot). By then the receiver holds epoch 1 and expects number 238. The slots make no tokens during the resets. The run was built once with `link_core.sv` of 607d89e and the testbench of baa61b3 (`verilator` with the flags of `sim/link/Makefile`, into `build/old607`):

```
607d89e, 256 resets:
segments 57 complete, 0 aborted, 97 cut; epoch adoptions 1; link epoch 1
counters: tokens sent 0, frames resent 0, retrains 173
FAIL: 326 errors                      (326 segments never finished, 400,000 cycles)
baa61b3, 256 resets:
segments 383 complete, 0 aborted, 97 cut; epoch adoptions 2; link epoch 2
PASS
```

| Run | 607d89e | baa61b3 |
|---|---|---|
| 255 resets | pass, link epoch 0 | not run |
| 256 resets | fail, 173 retrains, 326 segments never finished | pass, all 383 uncut segments complete at cycle 54,433 |

`make -C sim/link test` at baa61b3 passes all 23 runs, the frame comparison with the Python model, the 11 planted faults, `make -C sim/output_path reset-seeds` and the reset sweep (9 of 9). `make lint` passes.

## Message model

`make model` at 12f5c14 (rumur v2025.02.02, `cc -O2 -mcx16`, four threads for the passing runs, one for each variant, 300 s limit per run, machine load 14 to 16) passes all 30 runs. `messages-quick-resets` is new. It gives five link-domain resets or configurations, one more than the model's four epochs, on one segment of two frames with every line fault. The invariant `receiver holds the epoch at another number` is new in `link_messages.m` and is checked in every message run.

| Run | States at 19d7579 | States at 12f5c14 | Time | Result |
|---|---|---|---|---|
| messages | 14,284,513 | 15,443,341 | 131 s | no error |
| messages-engine-reset | 8,588,810 | 8,588,810 | 81 s | no error |
| messages-both-resets | 21,702,809 | 22,789,078 | 177 s | no error |
| messages-quick-resets | - | 3,110,902 | 15 s | no error |
| pipeline | 469,036 | 469,036 | 94 s | no error |
| pipeline-flush | 186,365 | 186,365 | 34 s | no error |
| images | 3,214,035 | 3,214,035 | 22 s | no error |
| toggling-epoch | 8,507 | 2,001 | 0 s | receiver holds the epoch at another number |
| epoch-every-reset | - | 10,952 | 0 s | receiver holds the epoch at another number |

The other 21 variants fail with the messages named in `formal/Makefile`, as at 19d7579. `epoch-every-reset` restores the old rule in the quick-reset configuration. Its trace sends one frame, takes four resets back to the receiver's epoch, and then lets the frame arrive. With the invariant removed it fails with `acknowledgement outside the window` (43,192 states).

Under the new rule a 1-bit epoch passes the main configuration (`toggling-epoch` without `EVERY_RESET`, 12,939,595 states, no error, 231 s on one thread). The variant therefore now sets both. The design keeps its 8 bits.

These attempts failed or were cut:

- Five resets on two segments of two frames passed 43.5 million states in 210 s and was stopped. `messages-quick-resets` therefore has one segment.
- No run has quick resets together with an engine-domain reset.

## Python model

`Transmitter` takes `epoch_rule` (`run`, or `every` for the old rule), and `Scenario` has a `resets N` command. The new case `tests/cases/link/many_quick_resets.txt` stores two frames, takes 256 resets and then needs a new frame delivered. It passes with the rule and fails with `epoch_rule=every` (frames never delivered: [2]). `two_quick_resets.txt` now fails only with both `epoch_mod=2` and `epoch_rule=every`, and it passes with `epoch_mod=2` alone. `python3 -m pytest -q model/ tests/` gives 717 passed in 86 s.

The receiver models (`sim/models/link_receiver.sv`, the receiver in `sim/link/tb_link.sv`, `sim/output_path/frame_receiver.sv` and `Receiver` in `model/link.py`) adopt a sync word whose epoch differs from theirs and count no resets, so none changed. `tb_output_path` fails a run with more adoptions than link resets plus one, and that bound still holds.

## Timing out of context

`SEED=<n> sim/link/ooc.sh build/ooc-baa61b3-s<n>` for seeds 1 to 3, one after another, with the link clock at 200 MHz and the engine clock at 120 MHz. The figures come from the last lines of each `pnr.log`. The RTL is the same at 12f5c14.

| Commit | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| 897e9cd | 208.94 (153.42) | 213.72 (154.66) | 210.35 (149.95) |
| baa61b3 | 221.83 (155.18) | 205.13 (148.88) | 208.90 (155.64) |

```
seed 1: acked_ready -> link.fence_answering, 4.51 ns (1.30 ns logic, 3.21 ns routing)
seed 2: link.credit_receiver.free_legal -> link.sender message apply enable, 4.88 ns (1.30 ns logic, 3.58 ns routing)
seed 3: link.credit_receiver.free_legal -> link.sender message apply enable, 4.79 ns (1.30 ns logic, 3.49 ns routing)
```

Seeds 2 and 3 end on the message apply enable, which also limited seed 2 at 897e9cd. Its LUTs carry the name `link_trained`, a net that the epoch flag now also reads, but no cell of the epoch or its flag is on any of the three paths. Every seed meets 200 MHz, seed 2 by only 5.1 MHz, which is within the spread between seeds reported at 897e9cd. `link_ooc` uses 2,550 LUT4 (2,525 at 897e9cd), 325 CCU2C, 27 TRELLIS_DPR16X4, 3,190 flip-flops and 18 DP16KD. `python3 flow/check_crossings.py build/ooc-baa61b3-s1/report.json` reports 106 crossing endpoints in 26 groups and 0 problems.

## Top level and what was not checked

`make -C sim sim-short` at 12f5c14 passes: 16 of 16 top-level tests (`link_reset_later` and `link_reset_held` among them), `tb_boot`, and the first-cycle set with 95 passed and its 4 listed known failures.

`make -C sim/review overlap` (review row 54, which relies on the epoch to end segments) gives the same verdicts at 12f5c14 as with the RTL of 607d89e (`overlap_sweep.sh` on a `tb_output_path` built with `RTL_ROOT` at a copy of 607d89e's `rtl/`): 29 of 44 runs pass, 14 fail with their listed messages, the planted reset frame loss is caught, and `link-then-engine-14` passes although `sim/review/known_failures.txt` lists it (15 runs listed). The sweep therefore fails at 607d89e already, and this change does not alter it.

- The top-level testbench was not changed here, and no top-level test of 256 quick link resets was run.
- The upgrade build, the full-length runs and `sim-reset-sweep` were not run, and the whole design was not synthesized or routed at this commit.
