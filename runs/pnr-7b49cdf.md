# Whole design at 7b49cdf, four seeds

Commit 7b49cdf (far-side reset refusal, link-clock pipelining, `UPGRADE_SLOT` plumbing, all since release 1.0), layout `link-reset`, static placer, router2. Seeds 1 and 2 ran with `make -j2 build/pnr/seed1/status build/pnr/seed2/status`, seeds 3 and 4 the same way, then `make pnr SEED=1` and `make pnr SEED=2` for the routed checks. The machine was shared with other runs, so wall times are not comparable.

| Seed | engine (90) | link (150) | SDRAM (100) | bridge (100) | Every clock |
|---|---|---|---|---|---|
| 1 | 92.69 (+0.322 ns) | 150.90 (+0.040 ns) | 116.85 | 112.47 | closes |
| 2 | 90.16 (+0.020 ns) | 151.15 (+0.051 ns) | 110.84 | 104.57 | closes |
| 3 | 87.15 (-0.363 ns) | 154.75 | 112.31 | 103.59 | engine misses |
| 4 | 85.06 (-0.645 ns) | 154.27 | 112.56 | 114.82 | engine misses |

Figures in MHz, with setup slack where it is small. nextpnr reports no hold violation on any seed. The shortest routed register-to-register arrival is 0.413 ns (engine), 0.463 ns (link), 0.639 ns (SDRAM on seed 1) and 0.600 ns (bridge).

Against release 1.0 (a42a727: engine 78.8 to 86.8 MHz, link 116.6 to 142.7 MHz), the registered reset flags of the FIFOs and the link-clock pipelining took the engine clock to 85.1 to 92.7 MHz and the link clock to 150.9 to 154.8 MHz. The link clock now closes on all four seeds, with 40 to 205 ps of slack.

## Worst paths

| Seed | Clock | Path | Logic, routing |
|---|---|---|---|
| 1 | engine | slot reader `hold` of engine 2, reader 0, to reader 3 | 1.66, 9.13 ns |
| 2 | engine | slot reader `hold` of engine 3, reader 3 | 1.48, 9.62 ns |
| 3 | engine | engine 0 loop `high_shift6` to `state1` | 1.66, 9.82 ns |
| 4 | engine | slot reader `hold` of engine 3, reader 3 | 1.66, 10.11 ns |
| 1 | link | ring `request_slot` of engine 2 to its block RAM address | 0.93, 5.69 ns |
| 2 | link | ring `flush.read_clear` of engine 2 to `frame_end` | 1.30, 5.33 ns |

The engine clock's worst paths have moved from control and the SDRAM request FIFO to the slot readers. Their per-cycle consume and start/finish inputs come from the engine loop and reach six readers whose FIFOs sit in block RAM across the engine's quarter.

## Routed checks, seeds 1 and 2

```
check_crossings: 1375 crossing endpoints in 368 groups, 0 problems
check_skew: spread 0.0 ps over 16 pairs, window 300 ps
floorplan: FAIL 15 cells of link lie outside their region      (seed 1)
floorplan: FAIL 13 cells of link lie outside their region      (seed 2)
```

Seeds 3 and 4 have 24 and 11 such cells. Every one of them lies one to eight tiles past the region's edge. They are ring LUTs and flops (`grant_ring`, `mark_end`, `in_token_slot`, `in_token`) and the two LUTs in front of the link reset synchronizer (`clocks.link_reset_sync.reset_in`). The cause is in nextpnr 0.11.1. The simulated-annealing refinement after static placement (`placer1_refine`) moves a cell to a bel chosen inside that cell's own region. When the bel is taken, the cell that held it goes to the first cell's old bel without a region test. An unconstrained engine cell beside the region therefore pushes a region cell out when it swaps in. The static placer's own legalizer tests the region of every cell it places.

`flow/region_restore.py` now runs before routing (`--pre-route`). It moves each such cell back to the nearest free slice inside the region, together with the flop that its LUT feeds over the slice's DI path. On seed 1's placement it moved all 15 cells (`region_restore: layout link-reset, 15 cells outside, 15 moved, 0 kept`). Routing that moved placement from a reloaded netlist failed in nextpnr's global clock router (`cannot route global from X0/Y0/G_CLKO_TDCC1`), which is a limit of reloading a routed netlist. The moved cells were checked in full runs, recorded in `runs/pnr-region-restore.md`.

Placement of seed 1: `runs/pnr-7b49cdf.png`.

## Layout `anchors` on the same commit

One seed with every block RAM and multiplier fixed by bel (`make build/pnr-anchors/seed1/status PNR_DIR=build/pnr-anchors FLOORPLAN=anchors`). It closed worse than `link-reset` on the same netlist: engine 81.14, SDRAM 89.09, bridge 83.72, link 154.87 MHz. The single SDRAM fetch word register still feeds all 25 fetch FIFOs (`runs/placement-anchors-80d73e4.md`), and the fixed blocks pull the readers away from it. `link-reset` stays the committed layout.
