# Output path and link tests (e17cac6)

The output path testbench (sim/output_path) replaces sim/link_rings, which drove the old rings' link side. It drives the loop side of four engines' rings, takes each engine's rings and mover as `engine` wires them, and reads the four frame FIFOs either with `link_core` and the receiver model or with a reader model that reads as the framer does. Every frame is checked against the segments written, at the receiver or at the reader, and again in Python against the model's frames and FIFO entries. The first-cycle suite gains a frame FIFO phase sweep and output path runs with resets and purges at every phase of the other clock. The RTL is that of the engine side at b687a24 and the link side at 022ee6f, merged at 3f7385a.

## Results

All figures are from commit e17cac6, with the output path build folder cleaned first.

| Command | Time | Result |
|---|---|---|
| `make -C sim/output_path test` | 121 s with builds | 39 runs pass, 5 known failures, 9 model checks pass, 10 planted faults caught, primitive frames identical |
| `make -C sim/output_path reset-sweep` (40 seeds) | 9 s | 34 pass, 6 known failures (link-domain resets, seeds 4 10 25 31 34 40) |
| `make -C sim/link test` | 59 s with builds | the link testbench's 22 runs and its model frame check pass, and its changed frame and 10 planted faults are caught, then `reset-seeds`: 8 of 9 pass, 1 known failure (seed 4) |
| `make -C sim/first_cycle run` | 83 s, binaries built before | 99 runs: 91 pass, 8 known failures |
| `python3 sim/first_cycle/planted.py --only NAME` for the 7 new or moved rows | about 5 min | all caught, 2 of 2 runs each |
| `python3 sim/first_cycle/planted_phases.py --only frame_fifo_started_kept_in_flush` | about 2 min | caught, 3 of 3 runs |

The same figures, but for the planted `output_pending` fault added later, came from 955374e on the RTL merged at 2b0bf01 (engine side 5213fcc, link side ecfc3c1), where the reset sweep failed at link-reset seeds 4 10 25 31 34 40 as well.

Rates from the same test run, tokens a link cycle at 150 MHz:

| Run | Tokens a link cycle | Million tokens a second |
|---|---|---|
| link-engine-rate (four engines at 90 MHz, no bubbles, 2000-token segments) | 2.410 | 362 |
| link-rate (engines at 200 MHz, 2016-token segments) | 2.572 | 386 |
| link-sparse-rate (engines at 200 MHz, 256 and 168 tokens) | 2.216 | 332 |

Every residue mod 84 of the last frame was seen in reader-lengths and link-lengths (`last frame token counts seen 84 of 84`), with segments of 0 to 263 tokens. The in-step runs lost no turn inside a segment to `ring_room`. A segment's end and the next start cost a slot about one turn each, 264 turns over 288 segments in reader-in-step-85, and back-to-back empty segments cost 3340 turns in reader-in-step-252.

Excerpts:

```
link-engine-reset frames: pass (847 frames compared with the model, 0 problems; 1 reset frames; segments ended: last 264, reset 19; 0 open)
link-reset frames: pass (858 frames compared with the model, 0 problems; 0 reset frames; segments ended: abort 22, epoch 17, last 264; 0 open)
link-purge frames: pass (852 frames compared with the model, 0 problems; 0 reset frames; segments ended: abort 28, last 260; 0 open)
first cycle: starts 26, FIFO writes 0, head reads 0; at the link reset 34 frames (8 last) waited in FIFOs     (link-reset-held)
output_engine_phases: 16 engine-domain resets, 0 link-domain resets, 16 purges at phases of the other clock; 1680 segments finished, 372 aborted, 152 ended by a reset or flush, 0 by an epoch; first-cycle starts 414, head reads 68
output_phases: 8 engine-domain resets, 4 link-domain resets, 8 purges at phases of the other clock; 1476 segments finished, 223 aborted, 80 ended by a reset or flush, 43 by an epoch; first-cycle starts 230, head reads 52
frame_fifo: ... first-cycle writes 208, reads 192; read_flushing at most 4 link edges after an engine reset; 13 frames read whole in that window; write_room high at most 4 engine edges into a link reset; 0 failures
skew_frame_fifo: ... first-cycle writes 206, reads 192; read_flushing at most 5 link edges after an engine reset; 11 frames read whole in that window; write_room high at most 5 engine edges into a link reset; 0 failures
```

The engine-side first-cycle counts are starts made in a slot's first turn with room after a reset (`ring_room` is low through the flush) and heads read in the first cycle `read_frame` rose after a flush.

## Failures and their causes

The frame mover writes its FIFO in the first cycle of `frame_flushing` after a link-domain reset. `frame_write` is registered from the cycle before, while the port table says that `write_valid` is never high while `write_flushing` is. The FIFO drops the write, and no frame differed in any run, but the port rule fails in reader-link-reset (`+seed=10 +link_reset_at=6000 +reset_length=3`, engine cycle 3605), link-reset, link-reset-held, link-reset-errors, six of the 14 link-reset seeds of the sweep (4 10 25 31 34 40) and the first-cycle runs output_fast_engine, output_fast_link, output_link_phases and output_link_held. They are listed as known failures with the only errors they may show.

`frame_fifo` refuses a read in the three cycles after a head read (its assertion "read while a head is on its way"), so the first tokens read comes four cycles after the head read at the earliest. The port table gives only the two-cycle read latency, so a framer that takes the head's count as it arrives and reads in the next cycle, three cycles after the head read, is legal by the table and stops the FIFO. The earlier frame_fifo of 8bd275a refused only two cycles. reader-head-timing and first-cycle frame_fifo_head_timing, frame_fifo_early and frame_fifo_early_fast_link read as early as the table allows and are listed. The other reader runs wait one cycle more (`+head_gap=1`).

The frame FIFO takes the other side's reset only through its flush handshake, so `write_room` stays high for up to four engine edges after a link-domain reset asserts, and `read_frame` for up to four link edges after an engine-domain reset asserts. The bench allows five (one more for a synchronizer that resolves late, which the skewed model gives) and checks that every frame read in that window is whole and correct. frame_fifo_strict refuses from the first edge after the far reset, fails, and replaces rings_phases_strict in the known-failures list.

## Bench faults found on the way

Three false failures came from the bench and were fixed before these figures: the reset chains started at zero, so the loop wrote before the first reset; the loop model dropped only the open segment of the slot whose turn it was at an engine-domain reset, so the other five slots went on after the reset; and the purge rule counted segments that a later engine-domain reset cut. One check was too weak: the `output_pending` end check counted every frame end written, so data frames could hide a last frame that had not reached the FIFO. It now counts last and abort frames only, and plant 9 (`output_pending` shown only in cycles with a FIFO write) is caught by it.

## Longer sweep

At 93559ae, `sim/output_path/reset_sweep.sh build/output_path $(seq 1 240)` took 240 seeds in about a minute: 182 pass and 58 are the listed mover write, all link-reset seeds (58 of 80). Every engine-reset and purge seed passes. A first try at 41 to 240 failed seeds 56 and 137 with "no segment started inside a purge": their 200-cycle purges fell between segment starts, so that coverage rule now applies only to the purge runs of `make test` and to the phase runs, and both seeds pass.

## Checks that fail when they cannot run

| Input | Result |
|---|---|
| `run_tests.sh` with an empty build folder | every run "FAIL (no binary ...)", every model check FAIL, exit 1 |
| `reset_sweep.sh` with an empty build folder | "reset sweep: FAIL (no binary ...)", exit 1 |
| `check_frames.py` with missing files, and with an empty frame file | exit 1 both ("0 frames compared") |
| `RUN_TIMEOUT=0.3 reset_sweep.sh BUILD 3` | "FAIL, fail (exit 124)" |
| a listed run that passes, or fails with another error | "listed as a known failure but passes" or "fails otherwise" |

## Planted faults

In `run_tests.sh`, each must fail with its own message: a token changed (plant 1), a head index +1 (2), `output_pending` tied low (3), a head count -1 (4), every reset frame lost at the receiver (5), the first abort frame lost (6), a head read with no frame shown (7, let past frame_fifo's own assertion with `+verilator+error+limit+1000`), a tokens entry changed on its way into the FIFO (8), `output_pending` shown only with writes (9), and a frame changed after the run with its CRC made good.

First-cycle rows moved or added in planted.py: rings_room_in_reset and rings_start_lost_in_flush follow their lines into the new rings (the start now lost while `purging`). rings_read_in_flush and rings_ready_in_flush left with the rings' link side, and so did rings_read_late_in_flush in planted_phases.py. New rows: frame_fifo_frame_in_flush, frame_fifo_room_in_flush, frame_fifo_publish_every_entry, frame_fifo_room_limit, mover_abort_index_zero and, in planted_phases.py, frame_fifo_started_kept_in_flush. Three rows were drawn and not kept, because the runs could not show them: mover_abort_without_flush_wait acts only in link-domain resets, whose runs already fail on the mover fault; mover_pending_short (output_pending from the held frames only) and frame_fifo_count_from_pointers (the head-cycle read term of the read count) were not caught, the second being equivalent under frame_fifo's own read rule.

## Not checked

- `fence_request` is tied low in the output path bench, so the fence's FIFO marks and the pending reset frame of its step 2 are covered only by the sim/link testbench.
- The full planted.py and planted_phases.py lists were not run, only the rows named above.
- No run made a FIFO write in the first cycle that `write_room` rose after a flush in the output path bench (the mover had no frame waiting then); the frame FIFO first-cycle bench makes about 200 such writes a run.
- `link_core` never read a head in the first cycle `read_frame` rose (it registers its choice); the reader model did.
