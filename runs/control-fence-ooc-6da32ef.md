# Control out of context after the fence waits for output_pending

6da32ef adds the input `output_pending[3:0]` to `control_unit` and `control_scheduler`. The scheduler registers it, collects per engine whether it has been seen low since the fence hold began, and after `FENCE_HOLD` waits for all four and then 8 more cycles before it raises `fence_request`. We placed the unit alone with `sim/control/ooc_timing.sh` on seeds 1 to 5, and the same script on an export of f8bfd4b (`git archive`) for the figures before the change.

```
SEED=<n> sh sim/control/ooc_timing.sh build/control-ooc-6da32ef[-s<n>]
```

| Clock, target | f8bfd4b seeds 1 / 2 / 3 / 4 / 5 | 6da32ef seeds 1 / 2 / 3 / 4 / 5 |
|---|---|---|
| engine, 120 MHz | 128.50 / 129.89 / 124.89 / 130.41 / 125.71 | 121.57 / 125.14 / 119.47 (fail) / 127.03 / 126.44 |
| link, 200 MHz | 224.37 / 222.12 / 218.44 / 206.65 / 230.26 | 189.47 (fail) / 201.78 / 203.38 / 217.77 / 210.44 |
| sdram, 133 MHz | 175.90 / 184.50 / 170.13 / 181.85 / 180.93 | 190.37 / 167.70 / 183.59 / 215.01 / 196.23 |

None of the limiting paths passes through the fence. At 6da32ef the engine clock ends in the alias builder (`full_pending` to `run_next`, seed 1), the refill scan (`refill_candidate` to `refill_tag`, seed 2) and the pick (`age` to `pick_tag`, seed 3, 1.65 ns logic and 6.72 ns routing). The link clock ends in the acknowledgement FIFO's `acked_ready` on every seed, the same carry chains as before with 0.8 ns more routing on seed 1:

```
before: 2.12 ns logic, 2.34 ns routing (224.37 MHz)
after:  2.14 ns logic, 3.14 ns routing (189.47 MHz)
```

We take the loss for a placement difference, because the fence adds 9 flip-flops and a few LUTs beside logic that is not on these paths, and seeds 4 and 5 pass both clocks. It was not fixed. Seed 3 misses 120 MHz by 0.5 MHz and seed 1 misses 200 MHz on the link clock, and both stay open. Over the five seeds the engine clock averages 123.9 MHz against 127.9 MHz before. The control branch changes the parser and the control reader at the same time, so the unit will be placed again after the merge.

The unit testbench passes 98 of 98 runs at 6da32ef (`make -C sim/control test`). It now drives `output_pending` from its behavioural engines and fails a fence request raised while an engine had the bit high for the whole hold. With the scheduler's test of `output_pending` removed in a copy of the RTL, all six runs of `reset_sequence` with `engine_reset`, `link_reset` and `memory_reset` on seeds 1 and 2 fail.
