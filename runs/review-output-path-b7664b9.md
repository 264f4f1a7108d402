# Review of the output path interfaces at b7664b9

We read the requirements, the plan's output path, the specification's Output path, Link and Unit interfaces parts and the RTL of `output_rings`, `frame_mover`, `engine`, `frame_fifo`, `flush_handshake`, `link_framer`, `link_core` (number fence), `decoder_core` and the fence of `control_scheduler`, all at b7664b9. Each port was worked under back-pressure, with a reset of each domain alone and of two domains close together, and with an access in the first cycle after each reset. Two directed checks were written for what could be simulated. They are in `sim/review/` at 0eb97de and run the RTL of b7664b9 unchanged.

## Checks written

`fence_checks.sv` is bound into `decoder_core` in a build of the top-level testbench of its own. It fails a run when a frame head of a fenced link image number (one of the scheduler's `fence_taken`) is written to a frame FIFO while `fence_request` is high. It also counts the engines that the scheduler records as clear within 16 cycles of one of their end marks, the time that an end needs to become a finished frame that `output_pending` counts. A run without the check's summary line fails.

`overlap_sweep.sh` runs the output path testbench with `link_core` and the receiver model, with an engine-domain reset, a link-domain reset or a purge at 0 to 390 link cycles after another one, 44 runs on one seed each. A run passes on its PASS line only, and a listed run must fail with exactly its listed message.

Both checks were seen to fail on a planted fault. The fence check ran on a copy of the RTL whose scheduler skips the `output_clear` test (`if (output_clear == 4'hf)` made always true). The sweep wrapper ran once with the testbench's own plant 5, which drops the framer's reset frames.

## Results

| Run | Command | RTL at b7664b9 | Planted copy |
|---|---|---|---|
| fence check, `link_errors` | `make -C sim/review fence` | 2 fence runs, 0 fenced heads with the request up | not run |
| fence check, `resets` | same | 5 runs, 0 | not run |
| fence check, `retire_window` | same | 5 runs, 0 | not run |
| fence check, `ring_full` | same | 1 run, 0 | not run |
| fence check, `sdram_reset_link_off` | same, and `make -C sim/review fence-planted` | 2 runs, 0 (29 fenced heads written in the hold before the engine was clear) | 29 with the request up, the check fails |
| engines counted clear within 16 cycles of an end mark | `make -C sim/review fence` | 0 of 60 | 0 of 4 |
| overlap sweep | `make -C sim/review overlap` | 29 pass, 15 listed failures | plant 5 caught |

The planted copy passes the top-level `sdram_reset_link_off` test itself, although abort frames of fenced number 4 reach engine 1's FIFO up to 2,430 cycles after the hold began:

```
fence_checks ERROR engine cycle 48846: engine 1 writes a kind 2 frame of fenced number 4, index 5, 2320 cycles after the hold began, with fence_request up
fence_checks: 2 fence runs, fenced heads written in the hold 0 before and 0 after the engine was counted clear, 29 with the request up, latest 2430 cycles after the hold began; 4 engines counted clear, 0 of them within 16 cycles of an end mark
PASS tb_top sdram_reset_link_off
```

As a baseline, `make -C sim/output_path test` at b7664b9 passes 43 runs, with `reader-head-timing` failing as listed, and catches its 9 planted faults and the changed frame.

The top-level `link_errors` test fails on this branch with "link image 6 segment 0 (gx 0 gy 0 plane 1) matches no expected image", the scoreboard case recorded by the top-level tests work, whose fix is not merged here. Its fence check passes.

The 15 listed sweep failures all end with "0 reset frames after 1 engine-domain resets" and no other error. Seven have the engine-domain reset 0 to 14 link cycles after the link-domain reset, while the FIFOs still flush, and eight have the link-domain reset 2 to 30 link cycles after the engine-domain reset. Runs at 18 to 60 cycles in the first order, and at 24 and 40 in the second, pass.

## Rows for the design review

| # | Failing case | Severity | Fix | Covered by |
|---|---|---|---|---|
| 46 | `output_pending` does not count an end entry in the ring write port, and the specification says that `FENCE_HOLD` covers it. The scheduler collects `output_clear` from the hold's first cycle, so the hold covers nothing. On a touched retire the fence holds because the retire path is longer. With the final turn at T, the end's frame is counted at T+8, one cycle later for each start or tokens entry granted ahead of it, and the hold's first sample shows the rings at T+12 (done beat T+2, `image_ended` T+5, bank free T+6, finished flag T+7, retire event T+9, release taken T+10, fence set T+12, hold from T+14). | low | Clear `output_clear` when `fence_timer` reaches zero. | Fence check, no violation. The margin is traced, not simulated, and the tests never count an engine clear within 16 cycles of an end mark. |
| 47 | No top-level test fails when the fence does not wait for `output_pending`. The planted copy passes `sdram_reset_link_off`, although 29 abort frames of fenced number 4 are written with the request up, which the fence exists to exclude. The control testbench catches the copy by its signal rule. | low | Bind `fence_checks.sv` into the top-level build. | `make -C sim/review fence-planted` |
| 48 | The specification says that no frame unread at an engine-domain reset is sent. The framer sees the flush about four link cycles after the reset asserts, and a build whose last tokens entry arrives in that time is published, ahead of the reset frame. | low | None in the RTL. The text should give the four-cycle window. | Trace only |
| 49 | An engine-domain reset during a link-domain reset's flush gives no reset frame, because `read_flushing` never rises, and a link-domain reset up to about 30 link cycles after an engine-domain reset flushes the reset frame before it is sent. The new epoch ends every segment and none stays open, but the specification promises a reset frame and the output path testbench fails these runs. | low | The specification should say that the epoch stands in for the reset frame. The testbench should accept the missing reset frame in that window. | `make -C sim/review overlap`, 15 listed failures |

## Checked and held

- FIFO room: at a load at most 6 issued entries and the new job's 29 are not yet counted in `write_room`, 35 of the 64 kept free.
- Framer against `read_frame`: a head read at T+1 reaches the pick at T+4, when a frame of no tokens has returned to SELECT and the FIFO's `boundary` is set again.
- First cycle of a write-side flush: the FIFO and the mover's gate use the same `write_flushing`, and `write_clear` removes a write of that cycle at least four cycles later.
- Link-domain reset: the rings cut at E+5 and control touches at E+4, including a segment being issued. A start that reaches the rings by E+5 left control at least eight cycles earlier.
- SDRAM purge: a copy under way completes and the drop window passes over it. The abort index is the slot index after the last copied frame, or 0. The queue of two holds every owed end that ring room allows.
- Second link-domain reset in the release phase: `write_busy` stays high, nothing was written between, and finished frames go whole into the new epoch.
- Reset frame order: a take in the rise cycle of a FIFO whose flush comes a cycle later is dropped by `build_flush`, and `reset_now` waits for every build.
- Engine-domain reset during a fence answer: the old answer arrives in the next run's hold and is ignored.
- Fence settle: the request rises at least 11 cycles after the last frame count moves.

## Not run or not examined

The sender's reset frame encoding and CRC, the replay and go-back rules with reset frames, the receiver model, routed crossing delays, the Murphi models and bounded proofs, the engine loop, slot readers and the SDRAM side were not reviewed. The link and first-cycle suites and the upgrade build were not rerun, and the fence check ran only on the five tests in the table. Each sweep case ran on one seed. The fence check's near-miss count was not tested on a planted fault, because no copy was made that shortens the retire path.
