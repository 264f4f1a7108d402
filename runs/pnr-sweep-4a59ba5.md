# Seed runs before release 2.0

Two netlists of the shipping build and one of the upgrade build, each placed and routed on seeds 1 to 5 with the committed flow (layout `link-reset`, static placer, router2, region restore before routing). Commands: `make -j5 build/pnr-4a59/seed{1..5}/status PNR_DIR=build/pnr-4a59` at 4a59ba5, and at 47b8b7f the same with `PNR_DIR=build/pnr-final`, and with `PNR_DIR=build/pnr-final-upgrade PNR_NETLIST=build/synth-upgrade/diskos.json` after `make synth-upgrade`. Up to fifteen nextpnr runs shared the machine, so wall times are not given.

4a59ba5 holds the SDRAM fetch word copies, the link acknowledgement identity, number fence and ring purge, and region restore. 47b8b7f adds one RTL change, the slot reader's head clearing by `taken_last` alone (5915167).

| Netlist | Seed | engine (90) | link (150) | SDRAM (100) | bridge (100) | Every clock |
|---|---|---|---|---|---|---|
| 4a59ba5 shipping | 1 | 90.07 (+0.009 ns) | 152.32 (+0.102 ns) | 111.96 | 121.42 | closes |
| 4a59ba5 shipping | 2 | 83.94 | 144.36 | 115.73 | 108.77 | misses |
| 4a59ba5 shipping | 3 | 83.20 | 137.85 | 119.98 | 120.32 | misses |
| 4a59ba5 shipping | 4 | 94.23 (+0.499 ns) | 150.85 (+0.038 ns) | 107.02 | 109.23 | closes |
| 4a59ba5 shipping | 5 | 91.52 | 137.32 | 115.06 | 95.74 | misses |
| 47b8b7f shipping | 1 | 93.86 | 147.54 | 122.93 | 110.66 | misses |
| 47b8b7f shipping | 2 | 94.59 | 133.98 | 111.53 | 111.32 | misses |
| 47b8b7f shipping | 3 | 86.35 | 150.56 | 121.83 | 109.10 | misses |
| 47b8b7f shipping | 4 | 88.60 | 135.74 | 95.19 | 102.20 | misses |
| 47b8b7f shipping | 5 | 82.14 | 145.60 | 107.67 | 108.99 | misses |
| 47b8b7f upgrade | 1 | 88.12 | 127.06 | 114.03 | 114.74 | misses |
| 47b8b7f upgrade | 2 | 90.73 | 127.36 | 116.08 | 109.71 | misses |
| 47b8b7f upgrade | 3 | 95.72 | 126.71 | 111.38 | 111.02 | misses |
| 47b8b7f upgrade | 4 | 88.67 | 142.65 | 115.42 | 117.12 | misses |
| 47b8b7f upgrade | 5 | 86.01 | 142.05 | 119.35 | 110.06 | misses |

Figures in MHz after routing. nextpnr reports no hold violation on any run. The shortest routed register-to-register arrival is 0.413 ns or more in every clock.

The slot reader change did not raise the engine clock. It drew a new placement and took the shipping build from two closing seeds to none, so 59e080d puts the slot reader back and the release runs on 4a59ba5's RTL. The upgrade build's link clock misses on every seed, by 5 to 15%. Its worst link paths run through the number fence's state in the link core (`acked_fence` and `send_next` into `fence_state`, 1.66 ns of logic and 6.2 ns of routing on seeds 1 and 2), the sender's word mux (seed 3) and the framer's ring choice (seed 4). On the shipping netlist the link's worst paths are the sender's `send_next` into `beat_seq` and the sender's word mux, with 5.5 to 6.5 ns of routing. The fence and sequence logic came in with the acknowledgement round and is registered at its own outputs, but it sits in the link region's spread of 15,698 cells, where a path with two or three LUTs collects 6 ns of routing.
