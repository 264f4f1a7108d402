# Region restore before routing

`flow/region_restore.py` (d0f3785) runs as nextpnr's `--pre-route` script in `make pnr` and `make pnr-seeds`. It moves every cell of a region that the placer left outside it to the nearest free slice inside, together with the flop that a moved LUT feeds over the slice's DI path. The cause of the outside cells is in `runs/pnr-7b49cdf.md`.

Commands: `make -j2 build/pnr-restore/seed1/status build/pnr-restore/seed2/status PNR_DIR=build/pnr-restore` on the netlist of 7b49cdf, then `make pnr SEED=1 PNR_DIR=build/pnr-restore` and `make pnr SEED=2 PNR_DIR=build/pnr-restore`. The second pair found a new netlist, because c76473f had changed the `VERSION` constant in `host_registers`, so it synthesized and placed again. Both netlists are reported.

| Netlist | Seed | Moved | Region check | engine (90) | link (150) | SDRAM (100) | bridge (100) |
|---|---|---|---|---|---|---|---|
| 7b49cdf | 1 | 15 of 15 | not run | 89.53 | 145.45 | 123.18 | 121.71 |
| 7b49cdf | 2 | 13 of 13 | not run | 81.96 | 144.09 | 116.69 | 94.73 |
| c76473f | 1 | all | 0 outside of 15,698 | 86.59 | 136.30 | 114.88 | 106.24 |
| c76473f | 2 | all | 0 outside of 15,698 | 95.12 | 143.95 | 113.28 | 103.49 |

```
region_restore: layout link-reset, 15 cells outside, 15 moved, 0 kept
floorplan: layout link-reset, routed netlist build/pnr-restore/seed1/routed.json
link        15698        0  -
floorplan: 0 problems
check_crossings: 1375 crossing endpoints in 368 groups, 0 problems
check_skew: spread 0.0 ps over 16 pairs, window 300 ps
```

The region check passes on both seeds of c76473f, unchanged. Timing moved a lot between runs that differ only by about 15 cells moved by one to eight tiles, or only by one register constant. Seed 1 of 7b49cdf went from 92.69 to 89.53 MHz on the engine clock and from 150.90 to 145.45 MHz on the link clock. Changing the `VERSION` constant took seed 2 from 81.96 to 95.12 MHz. The engine and link clocks close on some seeds and miss on others by a few percent, and a small change in the netlist draws new results. Closure on the committed seed is therefore judged on the final netlist alone.

Worst paths of c76473f:

| Seed | Clock | Path | Logic, routing |
|---|---|---|---|
| 1 | engine | slot reader `by1` of engine 0, reader 4, to its FIFO's `read_flush` enable | 2.30, 9.25 ns |
| 1 | link | ring `flush.read_clear` of engine 0 through `read_busy` and a length memory to `frame_end` | 1.30, 6.05 ns |
| 2 | engine | engine 2 loop `symbol5` to `extra_place6` | 2.56, 7.96 ns |
| 2 | link | framer `abort_any` to `chosen` | 1.30, 5.65 ns |

The ring's `read_clear` flop sits 30 rows from that ring's read logic, because one ring's blocks spread over 42 rows of the link region.
