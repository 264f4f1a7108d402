# Place and route on four seeds with the link reset in the link region, commit 96b6b5d

The floorplan runs (`runs/floorplan-144ad5b.md`) found no layout with regions for every unit that a placer finishes. The best routed layout so far is the link region alone, and its worst link path at 96b6b5d was the link reset net, 8.65 ns from the clock block to the rings. This run places the link reset flop and its synchronizer in the link region (layout `link-reset`) and routes the committed seed and three others with the Makefile of cf1552c.

```
make build/synth/diskos.json
make pnr-seeds
```

The summary failed, so the steps of `make pnr` after the timing report ran by hand on seed 1:

```
python3 flow/timing_report.py --save build/pnr/seed1
python3 flow/floorplan.py --layout link-reset build/pnr/seed1/routed.json
ecppack --compress build/pnr/seed1/diskos.config build/pnr/seed1/diskos.bit
python3 flow/check_crossings.py build/pnr/seed1/report.json
python3 flow/check_skew.py build/pnr/seed1/edge_delays.json --window-ps 300
python3 flow/placement_png.py build/pnr/seed1/routed.json build/pnr/seed1/placement.png
```

Synthesis gave 41,510 LUT4 sites, 121 DP16KD and 8 MULT18X18D. The four seeds ran side by side with other engineers' jobs and took 20 to 24 minutes each (seed 1 routed in 355 s).

## Result

No seed closes. Setup slack and the shortest routed register-to-register arrival of each clock, from the summary:

| Clock | Target MHz | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 | Slack, seed 1 (ns) | Shortest, seed 1 (ns) |
|---|---|---|---|---|---|---|---|
| board_clock | 25 | 290.02 | 334.11 | 291.04 | 291.04 | 36.552 | 0.642 |
| bridge_clk | 100 | 105.88 | 105.79 | **99.95** | 104.06 | 0.555 | 0.600 |
| engine_clock | 90 | **87.37** | **88.98** | **82.50** | **72.03** | -0.334 | 0.413 |
| sdram_clock | 100 | 110.64 | **98.70** | 102.92 | 109.90 | 0.962 | 0.639 |
| link_clock | 150 | **112.51** | **108.71** | **110.58** | **94.87** | -2.221 | 0.413 |

```
timing_report: FAIL the committed seed 1 does not close
timing_report: FAIL none of the other seeds closes
```

The SDRAM pad clock and the 300 MHz edge clock have no fabric paths. nextpnr reported no hold violation on any seed. The shortest arrivals of 0.413 to 0.773 ns are the only hold figures that it gives.

On seed 1 the link clock gained 5.4 MHz over the link region without the reset (107.1 MHz, run 13 of the floorplan record), the best figure on this netlist, and its worst path no longer starts at the reset. It now runs from a ring's flush level through the framer's ring choice to `first_abort`, 6.6 ns of routing in 8.9 ns, between a ring's flush logic at (23, 44) and the framer at (9, 89):

```
Info:   clk-to-q  0.40  0.40 Source core.engines[0].engine.rings.flush.read_clear_TRELLIS_FF_Q.Q
Info:    routing  3.31  3.70 Net core.link.framer.chosen_LUT4_Z_5_C_..._C[1] (23,44) -> (19,81)
Info:    routing  1.56  5.45 Net core.link.framer.chosen_LUT4_Z_5_C_..._D[1] (19,81) -> (9,89)
Info:      setup  0.00  8.89 Source core.link.framer.first_abort_TRELLIS_FF_Q_21.DI
Info: 2.32 ns logic, 6.57 ns routing
```

Seeds 2 and 4 fail on the same flush-to-framer logic (`abort_any`, `first_abort`). Seed 3 fails on a replay block RAM output into the sender's word (4.10 ns clock to output, 4.4 ns of routing).

The engine clock's worst path is the control scheduler on seeds 1 and 2 (`end_tag` to `image_ended`, and the control reset copy into `image_mask`, about 10 ns of routing each) and engine 0's table write address into its map address on seeds 3 and 4 (9.4 and 11.0 ns of routing). Control and the engines have no region.

The bridge clock missed by 5 ps on seed 3, from the host's register address through the register read mux to `read_value_q`, 8.4 ns of routing. The SDRAM clock missed by 0.13 ns on seed 2, from `cancel` into the ring's abort acknowledge enable.

## Checks on seed 1

- Region check: fails. 16 of 14,104 link cells lie outside the region, in column 31 (seeds 2 to 4: 14, 26 and 14).
- Bitstream: packed, 1,274,134 bytes.
- Crossings: 1,450 endpoints in 299 groups, every one listed and within its bound, no problem. The latest arrival at a synchronizer or handshake flop is 2.53 ns (the link enable into the link domain) against its 6.67 ns period.
- Skew: all 16 pairs on `edge_clock$eclk6_0` in bank 6, each with 0 ps of edge clock route and 100 ps from its ODDRX2F to its pad, so a spread of 0 ps against the 300 ps window. These are nextpnr's model figures, see the clock-crossing part.

## Placement

![placement](pnr-96b6b5d.png)

Seed 1. Colours follow `flow/placement_png.py`: red engines and their rings, blue control, green SDRAM, yellow link, purple cells that synthesis named after top-level nets, cyan host, orange the clock block. The link and the rings fill the strip on the left. The engines, control and the SDRAM unit have no region.

## Seed 1 at 84a86d8

After the last merge we placed and routed seed 1 of `link-reset` once more on the netlist of 84a86d8 (42,964 LUT4 sites, with the new control scheduler, table builder and host register changes). nextpnr estimated 121.6 MHz for the link clock after placement, 68.8 for the engine and 84.9 for the bridge. `router2` still had 23 overused wires after 208 passes, about 7 minutes into routing, and the run was stopped for lack of time without a routed result. It may still have converged, as the default run length of `router2` was not reached.

## Not run or not checked

- No layout with regions for the engines, control or the SDRAM unit was routed (see the floorplan record).
- The region check fails on every seed, so `make pnr` would stop there even with timing met.
- Hold slack is not reported by nextpnr. The edge clock skew beyond its model and the pad timing of the SDRAM, bridge and flash are not checked.
- `make ci` was not run on this branch. The flow tests (`pytest tests/`) pass.

## Link pair skew by pair

The clock-crossing part of the specification held this table up to 7b49cdf. `flow/check_skew.py` on the committed seed's routed result of this run; the budget of every pair but the clock is -300 to +300 ps against the forwarded clock pair, within one 300 ps window for all pairs.

| Pair | Ball | Site | Edge clock route (ps) | Gearing to pad (ps) | Offset to clock (ps) |
|---|---|---|---|---|---|
| `link_data_p[0]` | P5 | X0/Y47 | 0 | 100 | 0 |
| `link_data_p[1]` | R6 | X0/Y50 | 0 | 100 | 0 |
| `link_data_p[2]` | R4 | X0/Y53 | 0 | 100 | 0 |
| `link_data_p[3]` | U4 | X0/Y56 | 0 | 100 | 0 |
| `link_data_p[4]` | P2 | X0/Y59 | 0 | 100 | 0 |
| `link_data_p[5]` | N1 | X0/Y62 | 0 | 100 | 0 |
| `link_data_p[6]` | R1 | X0/Y65 | 0 | 100 | 0 |
| `link_clock_p` | T1 | X0/Y68 | 0 | 100 | reference |
| `link_framing_p` | Y7 | X0/Y71 | 0 | 100 | 0 |
| `link_data_p[7]` | Y4 | X0/Y74 | 0 | 100 | 0 |
| `link_data_p[8]` | AB5 | X0/Y77 | 0 | 100 | 0 |
| `link_data_p[9]` | AD6 | X0/Y80 | 0 | 100 | 0 |
| `link_data_p[10]` | AB3 | X0/Y83 | 0 | 100 | 0 |
| `link_data_p[11]` | W2 | X0/Y86 | 0 | 100 | 0 |
| `link_data_p[12]` | AC3 | X0/Y89 | 0 | 100 | 0 |
| `link_data_p[13]` | AB1 | X0/Y92 | 0 | 100 | 0 |

## Region fill

The link region of the committed layout `link-reset` (x 2 to 30, y 24 to 93) held 8,330 packed `TRELLIS_COMB` cells of the netlist at 96b6b5d against its 15,080 LUT4 sites (55%), with 10 of its 36 DP16KD sites and none of its 24 multiplier sites. The figure was kept in the specification's floorplan table until the hand-off cut moved it here.
