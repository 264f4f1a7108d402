# Floorplan runs with regions for every unit, commits 144ad5b and 96b6b5d

The earlier floorplan runs (`runs/floorplan-71c30e9.md`) could route only the link region, because the static placer's legalizer did not finish the layouts with a region for every unit. nextpnr's HeAP placer clamps cells to their region during global placement, so these runs first test whether HeAP can place the whole-design layouts, then whether anchoring the block RAMs or a smaller set of constrained cells lets the static placer finish, and then which link region and control region shorten the failing paths.

The netlist is `make build/synth/diskos.json` of 144ad5b (41,454 LUT4 sites, 121 DP16KD, 8 MULT18X18D). The last two rows use the netlist of 96b6b5d, which adds the link's registered replay outputs, the short last frames and the acknowledged-segment stream (41,510 LUT4 sites). Every run is the `pnr` recipe of the Makefile with the layout and placer named in the table, one core each, at most four of them beside other engineers' jobs:

```
FLOORPLAN=<layout> EDGE_DELAY_FILE=<run>/edge_delays.json nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
    --lpf constraints/diskos.lpf --threads 1 --json <netlist> --placer <placer> --router router2 --seed <seed> \
    --pre-place flow/floorplan.py --post-route flow/edge_delays.py --write <run>/routed.json \
    --report <run>/report.json --detailed-timing-report --textcfg <run>/diskos.config --log <run>/pnr.log
python3 flow/timing_report.py <run>
python3 flow/floorplan.py <run>/routed.json --layout <layout>
```

## Results

Achieved MHz after routing (targets: bridge 100, engine 90, SDRAM 100, link 150). "Outside" is the routed region check.

| Run | Netlist | Placer | Layout | Seed | Bridge | Engine | SDRAM | Link | Outside | Wall time |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 144ad5b | HeAP | `rings` | 1 | stopped in legalization | | | | | 17 min |
| 2 | 144ad5b | HeAP | `rings` | 2 | stopped in legalization | | | | | 14 min |
| 3 | 144ad5b | HeAP | `rings-anchored` | 1 | stopped in legalization | | | | | 13 min |
| 4 | 144ad5b | static | `rings-anchored` | 1 | stopped in legalization | | | | | 18 min |
| 5 | 144ad5b | static | `loops` | 1 | stopped in legalization | | | | | 41 min |
| 6 | 144ad5b | HeAP | `none` | 1 | 103.07 | 84.00 | 67.13 | 96.53 | - | 25 min |
| 7 | 144ad5b | HeAP | `link-only` | 1 | 101.66 | 80.48 | 81.50 | 99.22 | 16 | 25 min |
| 8 | 144ad5b | static | `link-only` | 1 | 110.91 | **95.12** | 113.65 | 107.81 | 5 | 28 min |
| 9 | 144ad5b | static | `link-only` | 2 | 102.55 | 86.15 | 111.20 | 95.75 | 4 | 31 min |
| 10 | 144ad5b | static | `link-only`, `--tmg-ripup` | 1 | router stopped | | | | | 54 min |
| 11 | 144ad5b | static | `link-tight` | 1 | 107.50 | 86.59 | 102.28 | **113.80** | 42 | 30 min |
| 12 | 144ad5b | static | `link-control` | 1 | 107.76 | 78.75 | 108.94 | 110.58 | 32, 10 | 33 min |
| 13 | 96b6b5d | static | `link-only` | 1 | 104.79 | 84.40 | 109.53 | 107.10 | 17 | 31 min |
| 14 | 96b6b5d | static | `link-tight` | 1 | **99.20** | 85.61 | 109.45 | 98.99 | 48 | 30 min |

No run closes the link clock. Only run 8 closes the engine clock, and the same layout misses it on seed 2.

## HeAP with regions

HeAP finished its four initial solves with the `rings` layout, then stayed in the first iteration of its main loop, where the run without regions (run 6) spent 46 s. Runs 1 and 2 were stopped after 14 and 11 minutes there, run 3 after 11 minutes. With a single region (run 7) it finished. HeAP's spreading step moves cells out of their regions, and its legalizer then searches around the cell's own position, so cells far outside a small region are hard to place back, and with eight regions that fill the die most spread cells land in another unit's region.

HeAP places this design worse than the static placer. Without regions (run 6) the SDRAM clock fell to 67.1 MHz on its reset net (14.4 ns of routing to an SDRAM data pad's I/O register), and the engine loop of engine 3 spread again:

```
Info:   clk-to-q  0.40  0.40 Source core.engines[3].engine.loop.info6_TRELLIS_FF_Q_6.Q
Info:      setup  0.00 11.90 Source core.engines[3].engine.loop.state1_TRELLIS_FF_Q_84.DI
Info: 1.65 ns logic, 10.25 ns routing
```

## Static placer with anchors and with fewer cells

Anchoring every block RAM and multiplier inside its region (`rings-anchored`, run 4) did not visibly shorten the legalizer. It had spent 9 minutes on its 46,284 cells when it was stopped to free the core, which is not conclusive against the 37 minutes of `rings` at 71c30e9. `loops` (run 5) constrains 32,335 cells: the link region and each engine's loop and tables in 24 columns around its two block RAM rows, with the 90 hard blocks anchored. Its legalizer had not finished after 31 minutes. `link-control` (25,231 cells, no anchors) finished.

## Link clock

The link clock's failing endpoints sit between the framer and the rings' read side. On run 8, 162 endpoints of the rings' `read_pointer`, 150 of `read_gray`, 108 of the link's `meta_write_data` and 74 of the framer's `take_tokens` arrive later than 6.4 ns. The worst path runs from the framer's `q_valid` through `take_tokens` and an engine's `read_enable` to the clock enable of that ring's read pointer. It stays within 15 columns and 12 rows, yet 7.8 ns of its 9.3 ns are routing:

```
Info:   clk-to-q  0.40  0.40 Source core.link.framer.q_valid_LUT4_A_Z_TRELLIS_FF_CE.Q
Info:    routing  2.02  2.41 Net core.link.framer.q_valid_LUT4_A_C_..._B[3] (15,71) -> (17,68)
Info:    routing  1.79  8.51 Net core.ring_read[3] (20,69) -> (19,63)
Info:      setup  0.00  9.28 Source core.engines[3].engine.rings.read_pointer[0]_TRELLIS_FF_Q_6.CE
Info: 1.48 ns logic, 7.80 ns routing
```

The link region (x 2 to 30, y 24 to 93) holds 14,457 cells, 9,236 of them in the four rings, and the sender spread over rows 24 to 87. `link-tight` (x 2 to 28, y 36 to 93, 75% full) gave 113.8 MHz against 107.8 on the same seed, the best link figure so far, and moved the worst path to a ring's flush level, which passes through the framer's ring choice (`chosen`, a carry chain) in 8.8 ns, 6.9 ns of it routing. That the flush level of a ring and the read enables feed the same wide choice logic is the RTL's part of this path. On the netlist of 96b6b5d the same comparison went the other way: `link-tight` gave 99.0 MHz against 107.1 with `link-only` on seed 1 (runs 13 and 14), and the bridge clock missed by 0.08 ns on a path from the host registers through the SDRAM unit's image FIFO, which has no region. The 6 MHz of run 11 are therefore not the region's, and the committed layout went back to the wider link region.

Run 13's worst link path is the link reset itself. The reset flop and its synchronizer sit beside the clock block at (47, 14), and their net runs 8.65 ns to a ring's flush logic at (26, 85):

```
Info:   clk-to-q  0.40  0.40 Source clocks.link_reset_TRELLIS_FF_Q.Q
Info:    routing  8.65  9.05 Net link_reset (47,14) -> (26,85)
Info:      setup  0.29  9.34 Source core.engines[3].engine.rings.flush.read_request_TRELLIS_FF_Q.LSR
Info: 0.68 ns logic, 8.65 ns routing
```

The layout `link-reset` therefore adds the prefix `clocks.link_reset` (the flop, its synchronizer and the LUT in front of it) to the link region. Its four seeds are in `runs/pnr-96b6b5d.md`.

`--tmg-ripup` (run 10) has the placement of run 8. Its router reached no overuse only after 247 passes and was still ripping up for timing 30 minutes later, so it was stopped.

## Engine clock

The engine clock's worst path moves from seed to seed and is mostly routing: engine 3's slot reader FIFO on run 8 (8.7 ns of routing), the control scheduler on runs 9 and 11 (9.7 to 10.0 ns), engine 0's loop into a window RAM on run 7 (11.0 ns), and engine 3's slot reader on run 12, where one net took 4.9 ns between two tiles:

```
Info:   clk-to-q  0.40  0.40 Source core.engines[3].engine.readers[0].reader.by1_..._TRELLIS_FF_Q.Q
Info:    routing  4.90  5.30 Net core.engines[3].engine.readers[0].reader.by1_LUT4_Z_11_D[0] (96,65) -> (96,67)
Info:      setup  0.00 12.70 Source core.engines[3].engine.readers[0].reader.fifo.output_data_TRELLIS_FF_Q_31.CE
Info: 2.18 ns logic, 10.52 ns routing
```

On run 13 it runs again through engine 1's loop (`info6`, `go`, `flushed6`) into a slot reader's fetch logic, 10.0 ns of routing in 11.9 ns. The control region of `link-control` (x 50 to 81, y 24 to 73) removed the scheduler path but not the miss, because the next path is in a slot reader, which has no region. The cause common to all of these is that the engine-domain units other than the link's rings have no region and the placer spreads them, and a region for all of them is what neither placer finishes.

## Region check

The routed check failed as it should on run 6 checked against `link-only` (4,696 cells outside) and on run 8 checked against `rings` (every region but the link). It also fails on every routed run with a region. The static placer left 5, 4 and 42 cells outside the link region on runs 8, 9 and 11, HeAP 16 on run 7, and `link-control` 32 link and 10 control cells. Most sit in the first column right of the region (x 31 for `link-only`, x 29 for `link-tight`), one ring reset flop four columns out.

## Not run or not checked

- No whole-design layout was routed. Run 4 was stopped early, so anchoring is not ruled out for the static placer.
- Every layout was routed on one or two seeds only. The engine figures of runs 8 and 9 differ by 9 MHz on the same layout, so single-seed differences of that size are not the layout's.
- `loops-sdram` was not run, because `loops` did not legalize.

## Layouts in the script

`flow/floorplan.py` keeps every layout tried so far. Constrained logic cells are counted on the netlist of 144ad5b unless another commit is named. This table and the placer comparison above stood in the floorplan part of the specification until the part was cut to the committed layout.

| Layout | Regions | Constrained cells |
|---|---|---|
| `units` | every unit whole, each engine with its rings in a quarter, control between the engine columns, the link at x 2 to 18 | 68,719 (71c30e9) |
| `rings` | as `units`, with the four rings in the link region (x 2 to 30, y 24 to 93) and the engines moved right | 68,816 |
| `rings-anchored` | `rings` with every block RAM and multiplier fixed inside its region | 68,816 |
| `rings-free-readers` | `rings` with the slot readers left free | 53,339 (71c30e9) |
| `link-only` | the link region of `rings` alone | 14,457 |
| `link-reset` | `link-only` and the link's reset flop and synchronizer | 14,104 (96b6b5d) |
| `link-tight` | the link region narrowed to x 2 to 28 and y 36 to 93 | 14,457 |
| `link-control` | `link-tight` and control in x 50 to 81, y 24 to 73 | 25,231 |
| `loops` | the link region of `rings`, and each engine's loop and tables in 24 columns around two block RAM rows, hard blocks fixed | 32,335 |
| `loops-sdram` | `loops` and the SDRAM strip | 38,807 |
| `none` | no region | 0 |

In short, for the static placer: it finished `link-only`, `link-tight` and `link-control` in minutes, but not `rings` (37 minutes at 71c30e9), `rings-anchored` (stopped after 9 minutes, not conclusive) or `loops` (31 minutes). HeAP finished `link-only` and stalled in its first legalization with `rings` and `rings-anchored`. HeAP without regions and with `link-only` gave engine 84.0 and 80.5 MHz, SDRAM 67.1 and 81.5 MHz and link 96.5 and 99.2 MHz, against 95.1, 113.7 and 107.8 MHz with the static placer on the same netlist and seed (runs 6 to 8).
