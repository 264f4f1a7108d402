# Release runs of the four mends (0c2d9cd and e02a2b2)

`make release` from a clean clone of 0c2d9cd (`git clone /work/main`, `build` linked to an empty folder, `HOME` an empty folder), started 03:49 UTC on 2026-12-24. It ran CI first, then side by side: place and route of both builds on four seeds followed by the flash image, the rate cases and the full-length rate runs of both builds with the output path's reset sweep, coverage, the four-state run, the netlist smoke test and the link models. The seed runs of both builds failed on one routed check, an unlisted crossing, so e02a2b2 lists it, and `make pnr-seeds`, `make pnr-seeds-upgrade` and `make flash` ran again from a clean clone of e02a2b2 (started 04:49 UTC). e02a2b2 differs from 0c2d9cd only in `flow/crossings.csv`, `flow/check_crossings.py` and a test case, its netlist is byte-identical (SHA-256 e5ceddda04e3287e... shipping), and nextpnr gave the same figures on every seed. Placement pictures: `runs/release-e02a2b2.png` (shipping, seed 1) and `runs/release-e02a2b2-upgrade.png` (upgrade, seed 3).

## Steps

| Step | Commit | Result | Seconds |
|---|---|---|---|
| ci | 0c2d9cd | pass | 1,505 |
| cases | 0c2d9cd | pass | 244 |
| pnr-seeds | 0c2d9cd | FAIL (exit 2): one unlisted crossing on the committed seed (below) | 1,299 |
| pnr-seeds-upgrade | 0c2d9cd | FAIL (exit 2): the same crossing | 1,505 |
| flash | 0c2d9cd | pass, from the same routes | 21 |
| pnr-seeds | e02a2b2 | pass | |
| pnr-seeds-upgrade | e02a2b2 | pass | |
| flash | e02a2b2 | pass | |
| sim-full | 0c2d9cd | pass, 12 of 12, reset sweep 16 of 16 | 3,849 |
| sim-full-upgrade | 0c2d9cd | pass, 23 of 23 | 4,895 |
| coverage | 0c2d9cd | pass | 2,068 |
| sim-icarus | 0c2d9cd | pass | 339 |
| sim-netlist | 0c2d9cd | pass | 4,786 |
| model | 0c2d9cd | pass | 987 |

The release took 113 minutes and `make release` exits with status 2 for the two seed steps. CI took 1,505 s, above the 20-minute aim (release 2.1: 1,076 s). The three new short tests add about 95 s of simulation, `engine_reset_retire` 68 s of it.

At 0c2d9cd the routed crossing check of both committed seeds failed:

```
check_crossings: FAIL unlisted crossing bridge_clk -> engine_clock: net bridge_reset to core.host.control_event_fifo.write_reset_TRELLIS_FF_Q.LSR
check_crossings: 1063 crossing endpoints in 264 groups, 1 problems
```

The control event FIFO's write side now takes the bridge-domain reset through a `reset_sync` on the engine clock, and Yosys names that synchronizer's output stage after the net it drives, which the far-reset rule does not name. The layout sweeps did not run the routed checks. e02a2b2 adds the rule, the specified crossing and its good-report case.

## Place and route (e02a2b2)

Layout `fifos-alias-multipliers`, static placer, router2, region restore before routing, committed seeds 1 (shipping) and 3 (upgrade). Every run routed; the eight runs took about 25 minutes side by side with the release's simulations.

| Build | Seed | engine (90) | link (150) | link slack (ns) | SDRAM (100) | bridge (100) | Every clock |
|---|---|---|---|---|---|---|---|
| shipping | 1 | 93.82 | 152.46 | +0.108 | 120.03 | 115.67 | closes |
| shipping | 2 | **81.77** | 167.67 | +0.703 | 119.19 | 122.74 | misses |
| shipping | 3 | 90.50 | 173.40 | +0.900 | 100.77 | 108.28 | closes |
| shipping | 4 | **86.36** | 154.18 | +0.181 | 128.75 | 108.45 | misses |
| upgrade | 3 | 91.58 | 173.31 | +0.897 | 118.13 | 107.26 | closes |
| upgrade | 1 | 92.56 | 151.86 | +0.082 | 123.06 | 106.00 | closes |
| upgrade | 2 | **89.90** | 162.87 | +0.527 | 107.46 | 101.36 | misses |
| upgrade | 4 | **84.98** | 160.33 | +0.430 | 108.62 | **94.97** | misses |

Figures in MHz, misses in bold. No hold violation on any run, and the shortest routed register-to-register arrival is 0.413 ns or more in every clock. Both builds close every clock on the committed seed and on one of the three others, so `timing_report.py --summary` passes them, and the other two seeds of each build are misses. The limiting paths of the misses are in `runs/pnr-sweep-40a7739.md`. Release 2.1 closed shipping seeds 4 and 2 and all four upgrade seeds, with shipping seeds 1 and 3 unrouted.

The routed checks of both committed seeds:

```
floorplan: 0 problems
check_crossings: 1064 crossing endpoints in 265 groups, 0 problems
check_skew: spread 0.0 ps over 16 pairs, window 300 ps
```

## Flash image (e02a2b2)

```
check_flash: golden slot at 0x000000: 1467768 bytes, IDCODE 0x41113043, boot address 0x400000
check_flash: upgrade slot at 0x400000: 1464894 bytes, IDCODE 0x41113043, boot address 0x000000
check_flash: last page at 0xffff00 jumps to 0x000000
check_flash: pass build/flash/flash.bin
```

## Rate runs (0c2d9cd)

Verilator, seed 7. Every token of every run matched the model. Release 2.1 figures from `runs/release-ace8917.md` in brackets. The short-segment cases take the rate between 20% and 80% of the tokens with a 100 ns receiver drain, the others the whole run with a 60 ns drain.

| Case | Shipping, M tokens/s | Upgrade, M tokens/s | Target | Slowest codestream in, MB/s |
|---|---|---|---|---|
| rate_even | 358.2 (355.2) | 358.2 (355.2) | 340 | - |
| rate_skewed | 357.9 (353.1) | 357.9 (353.1) | 340 | 213.5 |
| rate_lz77 | 355.8 (352.7) | 355.8 (352.7) | 340 | - |
| rate_sparse | 354.7 (344.7) | 354.7 (344.7) | 340 | 170.0 |
| rate_mixed | 357.7 (351.9) | 357.7 (351.9) | 340 | 221.6 |
| rate_small | 355.5 (343.8) | 355.5 (343.8) | 340 | 38.2 |
| rate_dense (three copies) | 317.2 (316.4) | 317.2 (316.4) | 90 MB/s in | 165.5 |
| rate_alternating | 326.1 (324.8) | 326.1 (324.8) | 90 MB/s in | 130.7 |
| sparse_p0, 256-token segments | 349.6 (331.1, listed) | 349.6 (331.1, listed) | 340 | 173.6 |
| short80_p0, 80-token segments | 343.7 | 343.7 | 340 | 216.8 |
| short128_p0 | 349.2 | 349.2 | 340 | 216.8 |
| short256_p0, 256- and 16-token segments | 351.4 | 351.4 | 340 | 236.7 |
| profile1_rate_even | - | 358.2 (355.1) | 340 | - |
| profile1_rate_skewed | - | 357.9 (352.8) | 340 | 215.1 |
| profile1_rate_lz77 | - | 355.8 (352.7) | 340 | - |
| profile1_rate_sparse | - | 354.6 (344.5) | 340 | 168.0 |
| profile1_rate_small | - | 355.5 (344.2) | 340 | 38.2 |
| profile1_rate_dense (three copies) | - | 317.3 (316.5) | 90 MB/s in | 165.5 |
| small_p1 | - | 354.0 (344.5) | 340 | 30.9 |
| sparse_p1, 256-token segments | - | 350.3 (331.2, listed) | 340 | 173.3 |
| short80_p1, short128_p1, short256_p1 | - | 342.6, 349.2, 351.8 | 340 | 220.5 to 237.4 |

The short-segment cases gave 317.1, 333.1 and 335.4 (profile 1: 317.4, 333.1, 335.5) M tokens/s on 607d89e with the same testbench (`runs/top-fault-tests-28693bc.md`). No rate run is a listed failure now. The alternating case's slowest codestream came in at 130.7 MB/s against 134.8 at release 2.1, above the 90 MB/s target. The output path's reset sweep passed 16 of 16 in `sim-full`.

## Other steps (0c2d9cd)

```
coverage: 97.6% of RTL lines, target 90% met
tb_icarus: 332631 checks, 0 with an unknown control output
tb_top: 5 segments and 3103 tokens matched, 2 images          (netlist smoke test)
messages: 15443341 states, 135 s, pass
messages-engine-reset: 8588810 states, 89 s, pass
messages-both-resets: 22789078 states, 236 s, pass
messages-quick-resets: 3110902 states, 21 s, pass
pipeline: 469036 states, 131 s, pass
pipeline-flush: 186365 states, 57 s, pass
images: 3214035 states, 34 s, pass
```

All 23 flawed variants of the three models fail as required, `epoch-every-reset` (the old epoch rule) among them. CI: 719 Python tests, 19 of 19 and 3 of 3 short top-level tests, the profile mix, the boot test, 95 first-cycle runs with 4 known failures (`frame_fifo_strict`, `frame_fifo_early`, `frame_fifo_early_fast_link`, `frame_fifo_head_timing`), check_pins 130 ports and 0 errors, 6 of 6 planted faults caught (M02 equivalent). Synthesis gives 51,073 LUT4 sites in the shipping build and 51,118 in the upgrade build, with 137 DP16KD and 8 multipliers (`runs/synth-40a7739.md`). Yosys's 1,016 warnings are all unconnected outputs of the multipliers in `engine_multiply`.

## Not run here

- The units alone were not placed in the release. Their figures are in `runs/engine-ooc-40a7739.md`, `runs/rate-overlap-5f54bf6.md` (control), `runs/link-epoch-12f5c14.md` (link) and `runs/host-fixes-bec98b3.md` (host).
- The unit testbenches (`make -C sim/link test`, `make -C sim/host run`, `make -C sim/control test`, `make -C sim/engine test`, `make -C sim/output_path test`, `make -C sim/review fence` and `overlap`, the crossing checks) run by hand and are not release steps. Their last runs are in their records. `make -C sim/control faults` and the mutation runs were not rerun after pre-assignment.
- `sim-full`, `sim-full-upgrade`, coverage, the four-state run, the netlist smoke test and the models ran at 0c2d9cd only; e02a2b2 changes none of their inputs.
