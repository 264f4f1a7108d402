# Link fence check and engine feeder at resets

Two testbench faults gave false failures. The RTL is unchanged, and every run below is of the RTL at 9796469.

## Link fence check

The fence check in `tb_link` compares the frames that `beat_seq` has passed with the frames published before the request. A link reset clears `build_seq` and `beat_seq` and drops every frame that `beat_seq` had not passed, but the check kept counting those frames as built. It also counted the jump of `beat_seq` to 0 as frames passed, which is 256 less its old value. The two errors differ by a few frames, so after a reset the check was either blind or fired falsely. In the failing run the reset came with `beat_seq` at 246 and `build_seq` at 3, so 13 frames were dropped and 10 counted as passed:

```
ERROR cycle 73153: fence answered with 2563 frames passed, before the 2564 built ahead of the request
```

The built count now falls back to the passed count while the reset is asserted, `beat_seq` moving to 0 is not counted, and a request pending across the reset covers only frames that survive it. The check had been skipped for such a request, and it now applies.

We ran 40 fence runs with a link reset and a ring flush (seeds 90 to 129, fence every 600 to 1,500 cycles, reset at 8,000 to 48,000, flush at 3,000 to 33,000 of a ring chosen by the seed) with the check before and after, on the unchanged RTL and with planted beat fault 4 (a fence answered without waiting for the beats):

| Runs of 40 | Before | After |
|---|---|---|
| unchanged RTL, false early-answer errors | 4 | 0 |
| planted fault 4, caught by the early-answer check | 6 | 39 |
| failures of other checks, both versions | 2 | 2 |

The two other failures are not the fence check's. Seed 95 with a fence every 1,500 cycles and a flush of ring 23 at 22,255 leaves a request unanswered for 20,000 cycles, because ring 9 is never seen without a finished frame, which is the documented wait under a ring that always has a frame. Seed 123 with a flush of ring 3 at 14,667 reports `read of empty ring 7`, also without fences, and was not looked into further.

`make -C sim/link test` keeps its planted beat fault 4 on seed 2, which has no link reset, so it is still not caught there.

## Engine feeder

`engine_tb` with `+queue_rate` addresses some assignments to a slot that still runs a segment, so the beat waits in the engine's slice. With `+sdram_reset_at` as well, two faults of the testbench's control model showed:

- It kept an assignment beat on offer through the drain. A beat taken after the fetch FIFO's flush had its words fed before the drain ended, which is a read request that control never sends before the memory abort is acknowledged. The words of a segment that had already ended as flushed stayed in the FIFO and were read by the next segment of the slot (seed 31: `segment 13 done result 2 code 9, expected 0 0`).
- A beat waiting in the slice when the reset cancelled its words started after the flush had ended. The reader marks `flushed` only for a segment open at the flush or started during it, so the slot waited for words without end (seed 23: `timeout with 7 of 609 segments done`). Control never addresses a busy slot, so the design does not reach this case.

The testbench now withdraws the beat on offer as the reset starts, as control does, and with `+queue_rate` it delays the reset to the first cycle from `sdram_reset_at` on in which no beat waits in the slice, with no queueing from `sdram_reset_at` on. The run reports the cycle the reset went in and fails if it never did (seen with `+sdram_reset_at=100000000`).

`+queue_rate=30 +assign_rate=80 +done_rate=40 +sdram_reset_at=30000`, seeds 1 to 24 and 31:

| Runs of 25 | Before | After |
|---|---|---|
| pass | 8 | 25 |
| hang (timeout) | 12 | 0 |
| wrong tokens or result | 5 | 0 |

After the change the reset went in at cycle 35,799 to 39,379. The eight runs of `make -C sim/engine test` pass, and their two SDRAM reset runs, which do not queue, reset at the cycle asked for.

## Not checked

- No document states what an SDRAM-domain reset does to an assignment waiting in the slice. The testbench no longer reaches that case, so the engine's hang on it is covered by no run.
- The withdrawn beat is dropped a little before the reset, where control drops it a few cycles after, so a beat taken in the last cycles before control sees the abort is not exercised by `engine_tb`.
