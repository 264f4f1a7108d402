# Whole design with the frame FIFOs and the link region `fifos`

The first place and route of the joined design after the output path change: the engine side merged from its own branch, the four frame FIFOs in `decoder_core`, and the link region sized to the link domain alone (layout `fifos`, columns 2 to 17, rows 24 to 93, with the link, the FIFOs and their block RAMs, the FIFOs' carry stages left free).

```
make pnr            # seed 1, netlist of 897e9cd, flow of 5f4a59f
```

`make pnr` runs nextpnr with the static placer and router2, `flow/floorplan.py` before placement and `flow/region_restore.py` before routing, then the timing summary, the region check, `ecppack`, the routed crossing check and the skew check. The run took 15 min 32 s.

## Results

```
clock            target MHz achieved MHz setup slack ns shortest ns  result
engine_clock             90        82.99         -0.939       0.413  FAIL
sdram_clock             100       132.84          2.472       0.639  PASS
link_clock              150       180.86          1.138       0.639  PASS
bridge_clk              100       104.62          0.442       0.600  PASS
hold: no violation reported by nextpnr
floorplan: 6327 of 88259 logic cells constrained, 288 left free by layout, 0 hard blocks anchored
link         6327        0  -
check_crossings: 1152 crossing endpoints in 353 groups, 0 problems
check_skew: spread 0.0 ps over 16 pairs, window 300 ps
```

| Figure | Release c81682b, seed 1 | Head cdc3139, seeds 1 to 6 | This run, seed 1 |
|---|---|---|---|
| link clock | 152.32 MHz | 122.13 to 150.47 MHz | 180.86 MHz |
| engine clock | 90.07 MHz | closes on 5 of 6 seeds (94.89 to 102.31 MHz) | 82.99 MHz |
| link region | 29 by 70 tiles with the rings, about 16,000 cells | the same | 16 by 70 tiles, 6,327 cells, 3,353 LUT4 of 8,320 sites (40%), 18 of 21 DP16KD |

The link clock's worst path now runs from a frame FIFO's block RAM output to the framer's zero test of the head's count, 5.53 ns with 4.09 ns of routing; the first hop leaves the block RAM at row 46 for the framer 15 rows further down:

```
Info:   clk-to-q  0.72  0.72 Source core.frame_fifos[3].fifo.storage[3].ram.DOB0
Info:    routing  2.10  2.81 Net core.frame_data[270] (13,46) -> (13,61)
Info:      setup  0.00  5.53 Source core.link.framer.head_tokens_TRELLIS_FF_Q.DI
```

The engine clock misses on a path inside engine 1's loop, from the alias table's held entry through the frequency select into the multiplier, 12.05 ns with 10.53 ns of routing. Neither the FIFOs nor the link region sit on it, and the loop's timing varies with the seed (83.20 to 102.31 MHz on earlier netlists), so one seed says little about it.

The region check finds every cell of the link region inside it. The routed crossing check bounds every crossing of the design, the frame FIFOs' among them, within one destination period.

## What failed or was not checked

- The engine clock misses 90 MHz on seed 1 (82.99 MHz), so the run fails as a whole (nextpnr exits 1). Other seeds were not run in this record.
- The upgrade image was not placed.
