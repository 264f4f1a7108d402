# Seed runs of the joined design with the output path in the engine domain (a853d43)

The output path now keeps every piece of per-slot state in the engine domain (specification, Output path), and the link reads whole frames from four frame FIFOs. Both builds were placed and routed with the committed flow (layout `fifos`, static placer, router2, region restore before routing) on three netlists of the joined RTL, each with the commands below in a detached checkout of its commit:

```
make build/synth/diskos.json && make -j6 build/pnr/seed{1,2,3,4,5,6}/status
make build/synth-upgrade/diskos.json && make -j6 build/pnr-upgrade/seed{1,2,3,4,5,6}/status \
    PNR_NETLIST=build/synth-upgrade/diskos.json PNR_DIR=build/pnr-upgrade
```

2ac136b (rings, mover, frame FIFOs and framer joined, seeds 1 to 4) and 65c40b6 (the same with the bridge reset copies, shipping seeds 1 to 6) were run first. Their routed netlists and reports were lost when the machine's disk filled during the next run, so only the figures copied from their reports at the time are given, and no picture. a853d43 is the RTL of the release candidate ace8917. Placement picture: `runs/pnr-sweep-a853d43.png` (shipping seed 6).

## Results

Figures in MHz after routing, misses in bold. nextpnr reports no hold violation on any run that finished. The link slack is against the 150 MHz clock, from the routed report (2ac136b and 65c40b6: from their fmax). Release 2.0 gave the link +0.102 ns (seed 1) and +0.038 ns (seed 4) in the shipping build and missed it on every upgrade seed, 139.72 MHz at best (`runs/release-c81682b.md`).

| Netlist | Build | Seed | engine (90) | link (150) | link slack (ns) | SDRAM (100) | bridge (100) | Every clock |
|---|---|---|---|---|---|---|---|---|
| 2ac136b | shipping | 1 | 95.56 | 165.70 | +0.631 | 101.58 | 107.34 | closes |
| 2ac136b | shipping | 2 | 92.08 | 165.43 | +0.621 | 126.79 | **99.83** | misses |
| 2ac136b | shipping | 3 | **88.12** | 167.25 | +0.687 | 122.09 | 118.96 | misses |
| 2ac136b | shipping | 4 | 98.15 | 150.63 | +0.027 | 129.57 | **91.41** | misses |
| 2ac136b | upgrade | 1 | 96.63 | 155.18 | +0.222 | 121.43 | 104.62 | closes |
| 2ac136b | upgrade | 2 | 96.77 | 182.42 | +1.184 | 127.88 | 105.61 | closes |
| 2ac136b | upgrade | 3 | 95.85 | 170.77 | +0.810 | 110.08 | 104.94 | closes |
| 2ac136b | upgrade | 4 | 94.78 | 167.98 | +0.713 | 127.50 | 108.21 | closes |
| 65c40b6 | shipping | 1 | 97.25 | **143.04** | -0.325 | 124.50 | 120.42 | misses |
| 65c40b6 | shipping | 2 | **84.47** | 163.93 | +0.566 | 128.42 | 112.15 | misses |
| 65c40b6 | shipping | 3 | **77.26** | 165.62 | +0.628 | 129.84 | 109.58 | misses |
| 65c40b6 | shipping | 4 | **84.37** | **146.69** | -0.151 | **99.22** | 105.72 | misses |
| 65c40b6 | shipping | 5 | 92.85 | 151.24 | +0.054 | 126.25 | 114.10 | closes |
| 65c40b6 | shipping | 6 | 92.25 | 172.83 | +0.880 | 125.98 | 102.13 | closes |
| a853d43 | shipping | 1 | stopped at router iteration 123, 1,237 wires overused and rising | | | | | |
| a853d43 | shipping | 2 | 93.14 | 162.55 | +0.514 | 118.57 | 107.92 | closes |
| a853d43 | shipping | 3 | stopped at router iteration 116, 1,458 wires overused and rising | | | | | |
| a853d43 | shipping | 4 | 100.64 | 155.62 | +0.240 | 127.55 | 108.64 | closes |
| a853d43 | shipping | 5 | **89.94** (-0.007 ns) | 161.50 | +0.474 | 117.15 | 115.55 | misses |
| a853d43 | shipping | 6 | 100.12 | 170.97 | +0.817 | 125.17 | 113.07 | closes |
| a853d43 | upgrade | 1 | 96.89 | 162.18 | +0.500 | 124.98 | 113.13 | closes |
| a853d43 | upgrade | 2 | 92.40 | 175.47 | +0.967 | 133.92 | 116.67 | closes |
| a853d43 | upgrade | 3 | 93.36 | 150.94 | +0.041 | 124.30 | 106.17 | closes |
| a853d43 | upgrade | 4 | 92.62 | 155.30 | +0.227 | 106.30 | 103.69 | closes |
| a853d43 | upgrade | 5 | 92.26 | 171.82 | +0.846 | 112.96 | **98.55** | misses |
| a853d43 | upgrade | 6 | 97.42 | 178.76 | +1.072 | 118.05 | 115.98 | closes |

At a853d43 the link clock closes on all ten finished runs, where release 2.0's RTL closed it on 2 of 12 seeds of its last sweep (`runs/pnr-sweep-cdc3139.md`). The upgrade build closes every clock on 5 of 6 seeds and the shipping build on 3 of the 4 that finished. Shipping seeds 1 and 3 did not converge: their overused wires grew from 712 and 494 at router iterations 89 and 77 to 1,237 and 1,458 at iterations 123 and 116, where they were stopped to leave the machine to the release, whose runs of the same seeds show how they end. On seed 4, the check steps of `make pnr` were run by hand: the region check finds 0 of 6,323 link-region cells outside, the routed crossing check passes (1,063 endpoints in 264 groups, 0 problems), and the skew check gives 0.0 ps over 16 pairs. Seed 2 gives the same results.

The committed seeds follow: the shipping build takes seed 4 (seed 2 of the other three closes) and the upgrade build keeps seed 1 (seeds 2, 3 and 4 close).

## Causes and fixes between the netlists

- 2ac136b, shipping seeds 2 and 4, bridge clock. The bridge reset left its synchronizer at (12,17), beside the board reset at the left edge, and reached `bridge_data_out` at (120,16) with 9.34 ns of routing (seed 2). On seed 4 the bridge's `rxf_n` went from its pad register at (126,50) to a LUT at (52,15) and back (5.04 and 3.03 ns). 65c40b6 carries the bridge reset across the die through two registered copies (`reset_copy`), and the bridge clock closed on all six shipping seeds of that netlist. The `rxf_n` detour did not recur, but nothing in the RTL prevents it.
- 65c40b6, shipping seed 4, engine clock. The frame FIFO's write side decoded the read pointer's Gray code as a chain of eight LUTs, placed inside the link region with hops of up to 25 rows (11.85 ns). 9340c52 forms each bit as its own parity tree.
- 65c40b6, other engine misses. Engine 1's LZ77 window memory was placed at column 33, 54 columns from its loop (seed 2, 6.99 ns hop), engine 0's loop had one LUT placed 50 columns away (seed 1), and the table builder's merge path had a 4.53 ns hop between tiles three apart (seed 3). These are placements of unchanged logic, and no RTL change was made for them.
- 65c40b6, link misses on seeds 1 and 4. The framer's `read_fifo` into its head register (3.71 ns over three tiles) and the sender's `x_tail` into the word register (5.57 ns over six tiles), both inside the link region beside the pads, where routing is congested.
- f82383b, between 65c40b6 and a853d43, changes the number fence so that an engine counts as clear only when seen after the hold (design review). It changes only control logic.

## Not run or not checked

- Shipping seeds 1 and 3 of a853d43 were stopped before the router finished.
- Hold was taken from nextpnr's report. The region, crossing and skew checks were run on seeds 2 and 4 of the shipping build only.
- The lost routes of 2ac136b and 65c40b6 cannot be checked again. Their figures were copied from `flow/timing_report.py` and the routed report at the time.
