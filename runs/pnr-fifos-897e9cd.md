# Whole design with the frame FIFOs and the link region `fifos`

The first place and route of the joined design after the output path change: the engine side merged from its own branch, the four frame FIFOs in `decoder_core`, and the link region sized to the link domain alone (layout `fifos`, columns 2 to 17, rows 24 to 93, with the link, the FIFOs and their block RAMs, the FIFOs' carry stages left free).

```
make pnr            # seed 1, netlist of 897e9cd, flow of 5f4a59f
make pnr SEED=2     # seed 2, netlist synthesized again at 022ee6f, flow of bfbc696
```

`make pnr` runs nextpnr with the static placer and router2, `flow/floorplan.py` before placement and `flow/region_restore.py` before routing, then the timing summary, the region check, `ecppack`, the routed crossing check and the skew check. The seed 1 run took 15 min 32 s. The RTL of 022ee6f differs from 897e9cd only in comments, and its synthesis gives the same figures (35,293 LUT4, 137 DP16KD).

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

Seed 2:

```
bridge_clk              100        94.63         -0.567       0.600  FAIL
engine_clock             90        99.15          1.025       0.413  PASS
sdram_clock             100       119.42          1.626       0.639  PASS
link_clock              150       172.59          0.873       0.596  PASS
link         6327        0  -
check_crossings: 1152 crossing endpoints in 353 groups, 0 problems
check_skew: spread 0.0 ps over 16 pairs, window 300 ps
```

| Figure | Release c81682b, seed 1 | Head cdc3139, seeds 1 to 6 | This work, seed 1 | This work, seed 2 |
|---|---|---|---|---|
| link clock | 152.32 MHz | 122.13 to 150.47 MHz | 180.86 MHz | 172.59 MHz |
| engine clock | 90.07 MHz | closes on 5 of 6 seeds (94.89 to 102.31 MHz) | 82.99 MHz | 99.15 MHz |
| bridge clock | 121.42 MHz | 104.05 to 126.10 MHz | 104.62 MHz | 94.63 MHz |
| link region | 29 by 70 tiles with the rings, about 16,000 cells | the same | 16 by 70 tiles, 6,327 cells, 3,353 LUT4 of 8,320 sites (40%), 18 of 21 DP16KD | the same |

The link clock's worst path now runs from a frame FIFO's block RAM output to the framer's zero test of the head's count, 5.53 ns with 4.09 ns of routing; the first hop leaves the block RAM at row 46 for the framer 15 rows further down:

```
Info:   clk-to-q  0.72  0.72 Source core.frame_fifos[3].fifo.storage[3].ram.DOB0
Info:    routing  2.10  2.81 Net core.frame_data[270] (13,46) -> (13,61)
Info:      setup  0.00  5.53 Source core.link.framer.head_tokens_TRELLIS_FF_Q.DI
```

On seed 2 it runs inside the sender, from `ack_seq` into the next `send_seq`, 5.79 ns with 4.50 ns of routing.

On seed 1 the engine clock misses on a path inside engine 1's loop, from the alias table's held entry through the frequency select into the multiplier, 12.05 ns with 10.53 ns of routing. Neither the FIFOs nor the link region sit on it, and the loop's timing varies with the seed (83.20 to 102.31 MHz on earlier netlists), so one seed says little about it.

The region check finds every cell of the link region inside it. The routed crossing check bounds every crossing of the design, the frame FIFOs' among them, within one destination period.

On seed 2 the bridge clock misses on a host bridge path from the registered `bridge_txe_n` into the bridge's refill flag, 10.57 ns with 8.41 ns of routing, outside the link and the FIFOs.

## What failed or was not checked

- Neither seed closes every clock: seed 1 misses the engine clock (82.99 MHz) and seed 2 the bridge clock (94.63 MHz), so both runs fail as a whole (nextpnr exits 1). The link clock closes on both with 0.87 and 1.14 ns of slack. Seeds 3 to 5 were not run.
- The upgrade image was not placed.
