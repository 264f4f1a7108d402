# Router congestion on shipping seeds 1 and 3 (b16b658)

At release 2.1 (`runs/release-ace8917.md`) shipping seeds 1 and 3 reach the 80-minute router time-out with 2,966 and 2,986 wires overused and rising. We built the release netlist again (`make build/synth/diskos.json` at 607d89e, SHA-256 db869ed2...c03a, byte-identical to the release's) and the upgrade netlist (`make build/synth-upgrade/diskos.json`), and ran nextpnr with the Makefile's seed command. The runs of seeds 1 and 3 also wrote router2's heat maps (`--router2-heatmap`) and, from a pre-route script that runs `flow/region_restore.py` and then lists every cell's bel, the placement that routing started from. Seed 4 with the same two additions gave the release's figures exactly (100.64, 155.62, 127.55, 108.64 MHz), so the additions change nothing. The same two additions were kept on seeds 1 and 3 of each pinned layout and on upgrade seed 1 of `fifos-alias` and `fifos-alias-settings`. The other runs are `make build/pnr/seed<n>/status` with `FLOORPLAN` and `PNR_DIR` set, and `PNR_NETLIST=build/synth-upgrade/diskos.json` for the upgrade build. Up to three runs shared the machine, one core each. Placement picture: `runs/route-congestion-b16b658.png` (shipping seed 1, committed layout).

## Cause

The overuse is not in the link region. At router iteration 26 the heat maps put 884 of 1,010 overused-wire counts of seed 1 and 1,343 of 1,523 of seed 3 in x 56 to 95, y 32 to 56, around block RAM row 46 in the middle of the die, and 2 or fewer in the link region (x 2 to 17, y 24 to 93). Seed 4 has 4 of 58 there. On seed 1 the overused wires fell to 387 at iteration 30 and then rose to 1,321 at iteration 125, with the total wire count growing from 987,183 to 1,021,856 as nets detoured, and 2,129 of the 2,646 counts still in that window:

```
Info:     iter=30 wires=987183 overused=387 overuse=387 archfail=NA
Info:     iter=125 wires=1021856 overused=1321 overuse=1325 archfail=NA
```

The nets in that window are the engines' table read buses, the loops beside them and control (seed 1, iteration 14: engine 1 1,385 of 3,352 counts, engine 3 703, engine 2 431, parser 281, for example `core.engines[1].engine.tables.alias_address_b[5]` and `core.engines[3].engine.tables.alias_data_b[25]`). The wire types are H02, V06 and V02. The placement shows why. On seed 1 all ten alias blocks of engines 1 and 3 lie on row 46, spread over x 44 to 102 and x 51 to 107 and interleaved, and engine 2's are on rows 22 and 46. On seed 3 those of engines 0, 2 and 3 lie on row 46 over x 24 to 111. Each engine's select logic then gathers 10 blocks of 36 bits from 60 to 80 columns, and three engines do it through the same channels under control. On seed 4 each engine's alias blocks sit within 16 to 32 columns on one or two rows, and no two engines share a stretch of a row. The static placer treats block RAMs like any other cell, so this is a placement outcome, and the new RTL can bring it back on any seed.

## Fix

`flow/floorplan.py` gains layouts that pin table blocks before placement, and the Makefile now uses `fifos-alias-settings`. The link region is that of `fifos`. The ten alias blocks and the settings memory of each engine take the 11 free DP16KD sites nearest a point of the engine's own quarter (engine 0 at (44, 22), engine 1 at (96, 22), both on row 22, engines 2 and 3 at (44, 76) and (96, 76), on rows 70 and 82). Every other block RAM and multiplier stays free, and no logic cell is constrained. The routed check now also fails on a pinned block outside its quarter. Run on the unpinned seed 4 netlist it fails with 27 problems (`hard block core.engines[1].engine.tables.alias_blocks[8].alias_memory.0.0 of tables1 lies outside its rectangles`).

We tried two other sets of blocks first. With every table block pinned, the map memory too (`fifos-tables`, ccefd30), the upgrade build's committed seed 1 missed the engine clock at 86.18 MHz. Synthesis shares the map write fold between the engines (`core.engines[0].engine.tables.upgrade_fold.map_profile_b` at (53,33) feeds a `core.engines[2]` LUT at (75,45) and then engine 0's `context_offset` chain, 2.96 ns logic and 8.64 ns routing), and with four pinned map memories that logic spans the die. With the alias blocks alone (`fifos-alias`) shipping seeds 1, 3 and 4 each missed a clock (table below).

## Results

Figures in MHz from `report.json` after routing, misses in bold. Time is nextpnr's wall time.

| Build | Seed | Layout | Routed | Overused wires | Router iterations | Minutes | engine (90) | link (150) | SDRAM (100) | bridge (100) |
|---|---|---|---|---|---|---|---|---|---|---|
| shipping | 1 | fifos, release | no, time-out | 2,966 and rising | 156 | 80 | | | | |
| shipping | 1 | fifos, here | stopped | 1,321 and rising | 125 | 30 | | | | |
| shipping | 3 | fifos, release | no, time-out | 2,986 and rising | 140 | 80 | | | | |
| shipping | 3 | fifos, here | stopped | 761 | 26 | 15 | | | | |
| shipping | 4 | fifos, here | yes | 0 | 56 | 11 | 100.64 | 155.62 | 127.55 | 108.64 |
| shipping | 2 | fifos, release | yes | 0 | | | 93.14 | 162.55 | 118.57 | 107.92 |
| shipping | 5 | fifos, a853d43 sweep | yes | 0 | | | **89.94** | 161.50 | 117.15 | 115.55 |
| upgrade | 1 | fifos, release | yes | 0 | | | 96.89 | 162.18 | 124.98 | 113.13 |
| upgrade | 2 | fifos, release | yes | 0 | | | 92.40 | 175.47 | 133.92 | 116.67 |
| upgrade | 3 | fifos, release | yes | 0 | | | 93.36 | 150.94 | 124.30 | 106.17 |
| shipping | 1 | fifos-tables | yes | 0 | 95 | 11 | 102.42 | 161.55 | 114.27 | 104.53 |
| shipping | 2 | fifos-tables | yes | 0 | 92 | 13 | 95.61 | 162.26 | 118.09 | 102.27 |
| shipping | 3 | fifos-tables | yes | 0 | 176 | 13 | 99.82 | **143.86** | 114.26 | **84.16** |
| shipping | 4 | fifos-tables | yes | 0 | 270 | 15 | 97.60 | 162.39 | 125.02 | 120.83 |
| shipping | 5 | fifos-tables | yes | 0 | 102 | 14 | 94.06 | 160.21 | 122.80 | 118.67 |
| upgrade | 1 | fifos-tables | yes | 0 | 140 | 15 | **86.18** | 159.74 | 123.05 | 105.23 |
| upgrade | 3 | fifos-tables | yes | 0 | 84 | 12 | 90.26 | 153.16 | 121.55 | **89.44** |
| shipping | 1 | fifos-alias | yes | 0 | 96 | 15 | **85.51** | 177.09 | 113.03 | 121.36 |
| shipping | 3 | fifos-alias | yes | 0 | 96 | 14 | **84.77** | 173.28 | 110.58 | 126.86 |
| shipping | 4 | fifos-alias | yes | 0 | 114 | 14 | 100.56 | 155.38 | **97.42** | 122.29 |
| upgrade | 1 | fifos-alias | yes | 0 | 103 | 13 | 91.39 | 158.18 | 125.82 | 115.33 |
| shipping | 1 | fifos-alias-settings | yes | 0 | 126 | 12 | 99.62 | 173.64 | 114.06 | 112.94 |
| shipping | 3 | fifos-alias-settings | yes | 0 | 116 | 13 | 97.84 | 160.93 | 115.05 | 117.91 |
| upgrade | 1 | fifos-alias-settings | yes | 0 | 149 | 13 | 91.86 | 177.87 | 119.76 | **93.41** |
| shipping | 2 | fifos-alias-settings | yes | 0 | 110 | 11 | 101.77 | **148.74** | 127.06 | 116.13 |
| shipping | 4 | fifos-alias-settings | yes | 0 | 157 | 13 | 94.03 | 175.25 | 110.74 | 118.62 |
| shipping | 5 | fifos-alias-settings | yes | 0 | 104 | 13 | 91.30 | 160.26 | 109.37 | **94.73** |
| upgrade | 2 | fifos-alias-settings | yes | 0 | 125 | 13 | **88.32** | 168.98 | 132.12 | 118.57 |

Every pinned run routed, 18 of 18, in 84 to 270 iterations and 11 to 15 minutes. With the committed layout the shipping build closes every clock on the committed seed 4 and on seeds 1 and 3, and misses the link clock by 0.056 ns on seed 2 and the bridge clock on seed 5. The upgrade build routes on seeds 1 and 2 but closes neither: seed 1 misses the bridge clock and seed 2 the engine clock, where the release closed all four of its seeds. Against the unpinned seed 4 at iteration 20 (63 overused wires), the pinned seeds 1 and 3 have 102 to 119 there, and 10 to 15 heat-map counts in the middle window where the unpinned seeds 1 and 3 had 1,631 and 1,949. nextpnr reports no hold violation on any routed run. On every routed run of `fifos-tables` and `fifos-alias-settings` the region check finds 0 of 6,323 link-region cells and 0 pinned blocks outside, the routed crossing check passes (1,063 endpoints in 264 groups, 0 problems) and the skew check gives 0.0 ps over 16 pairs.

## Misses that remain

Each pinned layout moves the whole placement, so the seed-dependent paths of earlier records come back on other seeds. None of them is congestion.

- Bridge clock on its reset: `bridge_reset_copy` drives 1,211 resets, from the LED and light registers at the left edge to the bridge pad registers at x 120 to 126. The placer's wire length does not move a driver inside its net's box, and on four runs the flop landed on the left, at (7,27), (21,26), (17,20) and (12,20), 9.87 to 11.39 ns of routing from a bridge pad (upgrade seed 1 of `fifos-alias-settings`: `bridge_reset (17,20) -> (123,28)`, 10.02 ns). A separate registered copy for the bridge pads and `core.host.bridge`, placed beside the bridge pins, would remove the path. That is an RTL change in `diskos_top` and was not made here.
- SDRAM clock on `core.sdram_unit_reset` (shipping seed 4 of `fifos-alias`, 9.58 ns of routing from (68,43)), the same kind of fan-out.
- Engine clock on engine 1 of `fifos-alias`: one loop LUT placed at (28,17), 80 columns from its loop (seed 1), and `held` split from `assign_accept` by 35 columns (seed 3).
- Engine clock on upgrade seed 2 of `fifos-alias-settings`: engine 3's `alias_held` into the multiplier through `frequency`, 1.83 ns logic and 9.49 ns routing. The multiplier is free and was placed at (74,58), 20 columns and 15 rows from the pinned blocks at x 91 to 100, and the first hop takes 2.86 ns over two tiles beside them. Pinning each engine's multipliers next to its alias blocks is the next step to try.
- Link clock on shipping seed 2 of `fifos-alias-settings` (-0.056 ns): the sender's `x_entry_ok` into its word register, 4.64 ns of routing over five tiles at x 4 beside the pads.
- Link clock on shipping seed 3 of `fifos-tables`: the framer's `head_arriving` to the sender's `build_seq` enable through `publish` (fan-out 25), 0.94 ns logic and 6.02 ns routing inside the link region, the path family that is worst on the release's seed 4 too.

## Not run or not checked

- The unpinned seeds 1 and 3 were stopped at iterations 125 and 26 to free cores. The release's runs of the same netlist show the time-out.
- `fifos-alias` was stopped on shipping seeds 2 and 5 and upgrade seed 3, before routing, once the first three seeds had missed.
- `make pnr` was run in full (timing, region, `ecppack`, crossings, skew, picture) on shipping seed 4 of `fifos-tables` only, and passed. The other checks were run by hand as listed above. The bitstream of the committed layout was not packed.
- `make pnr-seeds` and `make pnr-seeds-upgrade` were not run as targets. Upgrade seeds 3 and 4 of the committed layout were not run.
- With the committed layout the upgrade build misses a clock on both seeds run, so its sign-off (committed seed and one other closing every clock) is not met on what was run.
