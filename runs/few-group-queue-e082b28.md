# No queueing for images of fewer than 48 segments (fa31edd, e082b28)

Slot pre-assignment (5f54bf6) let the scheduler give a busy slot its next segment whenever no engine had a free slot and a usable bank. A queued segment waits for its own slot even when another slot frees first. On images of few segments nearly every segment is queued behind the previous image's, so the image ends up to a segment time later, holds its banks that much longer, and the load of the image after next waits. At b1be65c the 160 x 128 two-group images fell to 264.4 M tokens/s (shipping) and the few-group images at the 1,024-token cut to 278.6 M (`runs/few-group-cases-b1be65c.md`).

fa31edd bars the queue choice while a ready bank of the engine holds an image of fewer than 48 segments (two a slot) with segments left to hand out. A registered flag per tag (`few_flag`, `waiting` and `image_segments < 48`) feeds the per-engine choice register, next to the `has_staged` term it already had. Larger images keep the queue, which short segments need.

The choice register is a cycle older than the bank states that the pick reads, and a load ends in all four engines in one cycle. In that cycle the choice still saw the new image's bank loading, not ready, so the pick queued the image's first segment behind a busy slot (three times in a `twogroup_p0` run, each waiting about 3,500 cycles, found with `$display` probes in a build that was not kept). e082b28 counts a loading bank as well.

## Rates

Rate test, seed 7, receiver drain 100 ns, rate from 20% to 80% of the tokens (the sparse 256-token runs over the whole run, as in `sim-full`). The cases are those of `sim/top/make_few_group_cases.py` (merged at 42c8214) and the short-segment cases of `sim-full`. The 607d89e column is 607d89e's `rtl/` built with the testbench of t-sched (`make -C sim RTL_ROOT=<607d89e>/rtl`), except the short-segment figures, which are from `runs/rate-overlap-5f54bf6.md`. Every token of every run matched the model. M tokens/s:

| Case | 607d89e | b1be65c | fa31edd | e082b28 |
|---|---|---|---|---|
| `twogroup_p0` (160 x 128, 32 segments) | 348.5 | 264.4 | 342.2 | 348.5 |
| `fewgroup_p0` (25 to 28 segments of 1,024) | 340.9 | 278.6 | 340.9 | 340.9 |
| `narrow256_p0` (32 x 640, 80 segments of 256) | 346.1 | 354.7 | 354.7 | 354.7 |
| `wide3_p0` (256 x 128, three planes) | 356.8 | 358.7 | 358.7 | 358.7 |
| `short80_p0`, `short128_p0`, `short256_p0` | 317.1, 333.1, 335.4 | 343.7, 349.2, 351.4 | 343.7, 349.2, 351.4 | 343.7, 349.2, 351.4 |
| `sparse_p0`, 256-token segments | 331.1 | 349.6 | 349.6 | 349.6 |
| upgrade `twogroup_p1` | 354.3 | 254.5 | 340.6 | 354.2 |
| upgrade `fewgroup_mix` | 340.8 | 284.1 | 340.8 | 340.8 |
| upgrade `narrow256_p1` | 346.1 | 354.9 | 354.9 | 354.9 |
| upgrade `short80_p1`, `short128_p1`, `short256_p1`, `sparse_p1` | 317.4, 333.1, 335.5, 331.2 | 342.6, 349.2, 351.8, 350.3 | 342.6, 349.2, 351.8, 350.3 | 342.6, 349.2, 351.8, 350.3 |

In the upgrade build the profile-0 short-segment runs also gave 343.7, 349.2, 351.4 and 349.6 at fa31edd. The testbench's `SLOTS` means count queued assignments too (from the slot's previous end beat), so they compare with 607d89e only where nothing is queued: `twogroup_p0` gives 62.1 cycles from end beat to assignment and 44.7 to the start at e082b28, 136.9 and 99.1 at fa31edd, 59.8 and 44.8 at 607d89e.

```
TURNS twogroup_p0: empty slot, table load             19705      turns  11.40%   41.0 M/s (engines 3087 3867 6209 6542)   b1be65c
TURNS twogroup_p0: empty slot, table load             2489       turns   1.82%    6.6 M/s (engines 160 85 1120 1124)     fa31edd
RATE twogroup_p0: 348.5 million tokens/s out between 24596 and 98364 tokens   e082b28
RATE fewgroup_p0: 340.9 million tokens/s out between 15204 and 60676 tokens
```

## Rules tried

Each rule was tried, before the loading-bank mend, on one Verilator build whose scheduler read its settings from plusargs (not committed), on the shipping cases above:

| Rule | `twogroup` | `fewgroup` | `narrow256` | `short80` | `short256` | `sparse` 256 |
|---|---|---|---|---|---|---|
| queue as at b1be65c | 264.4 | 278.6 | 354.7 | 343.7 | 351.4 | 349.6 |
| free slots only | 342.2 | 340.9 | 346.1 | 317.3 | 335.2 | 330.9 |
| no queue for an image's last 24 segments | 341.1 | 340.9 | 351.9 | 342.0 | 349.6 | 344.7 |
| no queue for an image's last 32 segments | 342.2 | 340.9 | 351.3 | 340.3 | 349.5 | 342.0 |
| last 24 free, queue to the longest-running slot | 344.0 | 340.9 | 352.0 | 342.6 | 350.3 | 343.8 |
| queue to the longest-running slot only | 277.0 | 278.6 | 354.7 | 344.3 | 351.4 | 350.8 |
| no queue under 48 segments (committed) | 342.2 | 340.9 | 354.7 | 343.7 | 351.4 | 349.6 |

The tail cuts cost the short and sparse images the hand-over that the queue hides, and ordering the queue by the current segment's age does not stop a queued segment waiting behind a long one. Images of 40 to 64 segments (224 x 160, 240 x 176, 288 x 160 and 256 x 256 in 1,024-token segments, 288 x 128 and 160 x 128 in three planes at the 256-token cut, six or four of each, generated for this trial only) gave 354.2 to 358.9 M with or without the queue, so the 48-segment bound costs those images at most 2.5 M.

## Checks

- `make lint` passes. `make -C sim/control test` at e082b28: 102 of 102; the queued-reset runs still queue (1 to 61 segments) and abort queued segments at a memory reset.
- Control alone at fa31edd (`UPGRADE=<0|1> SEED=1 sh sim/control/ooc_timing.sh`), not rerun for e082b28's one changed compare: engine clock 127.44 and 121.73 MHz, SDRAM 185.60 and 201.82, link 210.17 and 215.24 (shipping, upgrade), each above 120, 133.33 and 200.
- Full device, five seeds each (`make -k -j5 build/pnr/seed{1..5}/status` and the upgrade's) at fa31edd and again at e082b28, then `make pnr SEED=3` and `make pnr-upgrade` at e082b28, both passing the routed checks (hold, region, 1,064 crossing endpoints with 0 problems, skew 0.0 ps). Engine / link / SDRAM / bridge MHz:

| Seed | shipping fa31edd | shipping e082b28 | upgrade fa31edd | upgrade e082b28 |
|---|---|---|---|---|
| 1 | 86.04 / 181.49 / 95.33 / 125.34 | 92.36 / 156.32 / 107.00 / 103.66 | 99.27 / 157.11 / 118.62 / 123.75 | 87.17 / 156.94 / 91.23 / 126.63 |
| 2 | 90.34 / 153.73 / 110.22 / 110.39 | 89.08 / 159.34 / 126.25 / 109.73 | 86.58 / 143.51 / 123.11 / 118.27 | 83.27 / 165.81 / 102.26 / 107.75 |
| 3 | 94.71 / 168.55 / 112.45 / 116.10 | 91.79 / 155.76 / 129.23 / 111.35 | 97.20 / 185.94 / 122.47 / 104.08 | 91.36 / 182.12 / 110.77 / 112.61 |
| 4 | 84.48 / 151.42 / 126.39 / 106.01 | 88.67 / 152.91 / 126.66 / 111.38 | 81.27 / 172.00 / 126.39 / 111.27 | 85.62 / 166.06 / 119.23 / 113.42 |
| 5 | 82.80 / 165.23 / 123.43 / 108.83 | 86.39 / 158.81 / 119.92 / 112.21 | 89.53 / 140.94 / 130.21 / 106.66 | 80.42 / 176.55 / 120.82 / 125.34 |

Both builds keep seed 3. At e082b28 the shipping build closes on seeds 1 and 3, the upgrade build on seed 3 alone, so `make pnr-seeds-upgrade`, which needs one of seeds 1, 2 and 4 to close as well, is expected to fail. Upgrade seed 1 misses the engine (87.17 MHz) and SDRAM (91.23 MHz) clocks, seeds 2, 4 and 5 the engine clock. The paths were not read.

## Not checked or open

- `free_usable` is a cycle old in the same way, so in the cycle that a load ends another engine can still queue a segment of a large image while free slots exist. It was not probed.
- The `twogroup` and `fewgroup` images miss the table builder's condition (1,024-token rows), so 340 M is not promised for them. `fewgroup` passes by 0.8 to 0.9 M.
- Seed 7 only. `make -C sim/control faults`, the mutation runs and `make -C sim/engine test` were not run.
