# Release 2.1 runs (ace8917)

`make release` from a clean clone of ace8917 (`git clone /work/main`, `build` linked to an empty folder, `HOME` an empty folder), started 07:08 UTC on 2026-12-23. It ran CI first, then side by side: place and route of both builds on four seeds followed by the flash image, the rate cases and the full-length rate runs of both builds with the output path's reset sweep, coverage, the four-state run, the netlist smoke test and the link models. The RTL is that of a853d43, whose seed runs chose the committed seeds (`runs/pnr-sweep-a853d43.md`). Placement pictures: `runs/release-ace8917.png` (shipping, seed 4) and `runs/release-ace8917-upgrade.png` (upgrade, seed 1).

## Steps

| Step | Result | Seconds |
|---|---|---|
| ci | pass | 1,076 |
| cases | pass | 220 |
| pnr-seeds | FAIL (exit 2): seeds 1 and 3 reach the router time-out, so the summary finds no routed report for them; seeds 4 and 2 close, and the committed seed's checks pass | 4,810 |
| pnr-seeds-upgrade | pass | 1,328 |
| flash | pass | 17 |
| sim-full | pass, 8 of 8 and 1 listed failure, reset sweep 16 of 16 | 3,268 |
| sim-full-upgrade | pass, 15 of 15 and 2 listed failures | 4,110 |
| coverage | pass | 1,241 |
| sim-icarus | FAIL (exit 2): elaboration (below) | 0 |
| sim-netlist | pass | 3,883 |
| model | pass | 944 |

The release took 103 minutes, most of it the two shipping seeds that ran to the 80-minute time-out. `make release` exits with status 2.

`sim-icarus` failed at once. Yosys's `read_slang` cannot read `$error`, and the four-state run's export reads the RTL without the synthesis define, so it reached the frame FIFO's port-rule assertions. 905575c puts those assertions under `ifdef VERILATOR`. The lines lie outside the logic that synthesis reads, and `make build/synth/diskos.json` at 905575c gives a netlist byte-identical to the release's (SHA-256 db869ed2...c03a), so every other result stands for 905575c. From a clean clone of 905575c, `make sim-icarus` passes:

```
tb_icarus: 332631 checks, 0 with an unknown control output
PASS tb_icarus
```

## Place and route

Layout `fifos`, static placer, router2, region restore before routing, committed seeds 4 (shipping) and 1 (upgrade). nextpnr gave the same figures as the seed runs of a853d43, whose netlist is the same.

| Build | Seed | engine (90) | link (150) | link slack (ns) | SDRAM (100) | bridge (100) | Every clock |
|---|---|---|---|---|---|---|---|
| shipping | 4 | 100.64 | 155.62 | +0.240 | 127.55 | 108.64 | closes |
| shipping | 1 | router time-out (status 124), 2,966 wires overused at iteration 156 | | | | | misses |
| shipping | 2 | 93.14 | 162.55 | +0.514 | 118.57 | 107.92 | closes |
| shipping | 3 | router time-out (status 124), 2,986 wires overused at iteration 140 | | | | | misses |
| upgrade | 1 | 96.89 | 162.18 | +0.501 | 124.98 | 113.13 | closes |
| upgrade | 2 | 92.40 | 175.47 | +0.968 | 133.92 | 116.67 | closes |
| upgrade | 3 | 93.36 | 150.94 | +0.042 | 124.30 | 106.17 | closes |
| upgrade | 4 | 92.62 | 155.30 | +0.228 | 106.30 | 103.69 | closes |

Figures in MHz. No hold violation on any routed run, and the shortest routed register-to-register arrival is 0.413 ns or more in every clock. Release 2.0 gave the link +0.102 ns (seed 1) and +0.038 ns (seed 4) in the shipping build and closed no upgrade seed (139.72 MHz at best).

| Build, seed | Clock | Worst path | Logic, routing |
|---|---|---|---|
| shipping 4 | engine | engine 1 multiplier into `renorm` | 1.21, 5.68 ns |
| shipping 4 | link | framer `head_arriving` into `sending` | 0.54, 5.49 ns |
| shipping 2 | engine | engine 2 `held` into the loop's `info2` | 1.08, 9.26 ns |
| upgrade 1 | engine | engine 1 `alias_held` into `plain_limit5` | 1.08, 8.85 ns |
| upgrade 1 | link | framer `head_arriving` into the sender's `build_seq` | 0.54, 5.23 ns |
| upgrade 3 | link | credit receiver `message_seen` into the trained light | 0.54, 5.69 ns |

The routed checks of both committed seeds:

```
link         6323        0  -
floorplan: 0 problems
check_crossings: 1063 crossing endpoints in 264 groups, 0 problems
check_skew: spread 0.0 ps over 16 pairs, window 300 ps
```

The shipping build closes every clock on the committed seed 4 and on seed 2, so the rule of a committed seed and one of three others is met on the routed seeds. Seeds 1 and 3 did not converge: their overused wires grew through the run, as in the seed runs of a853d43, and nextpnr was stopped at the 80-minute time-out of the flow. `flow/timing_report.py --summary` fails a run that leaves no routed report, so the step fails. The upgrade build closes every clock on all four seeds, for the first time in a release.

## Flash image

```
check_flash: golden slot at 0x000000: 1437286 bytes, IDCODE 0x41113043, boot address 0x400000
check_flash: upgrade slot at 0x400000: 1444065 bytes, IDCODE 0x41113043, boot address 0x000000
check_flash: last page at 0xffff00 jumps to 0x000000
check_flash: pass build/flash/flash.bin
```

Both images are packed from their committed seeds' routes (shipping seed 4, upgrade seed 1).

## Rate runs

Verilator, seed 7. Every token of every run matched the model. Release 2.0 figures from `runs/release-c81682b.md` in brackets.

| Case | Shipping, M tokens/s | Upgrade, M tokens/s | Target | Slowest codestream in, MB/s |
|---|---|---|---|---|
| rate_even | 355.2 (355.3) | 355.2 (355.3) | 340 | - |
| rate_skewed | 353.1 (353.1) | 353.1 (353.1) | 340 | 231.3 |
| rate_lz77 | 352.7 (352.7) | 352.7 (352.7) | 340 | - |
| rate_sparse | 344.7 (344.9) | 344.7 (344.9) | 340 | 165.0 |
| rate_mixed | 351.9 (352.1) | 351.9 (352.1) | 340 | 225.0 |
| rate_small | 343.8 (344.2) | 343.8 (344.2) | 340 | 37.6 |
| rate_dense (three copies) | 316.4 (316.4) | 316.4 (316.4) | 90 MB/s in | 165.4 |
| rate_alternating | 324.8 (324.9) | 324.8 (324.9) | 90 MB/s in | 134.8 |
| sparse_p0, 256-token segments | 331.1, listed | 331.1, listed | 340 | 162.6 |
| profile1_rate_even | - | 355.1 (355.1) | 340 | - |
| profile1_rate_skewed | - | 352.8 (353.0) | 340 | 231.2 |
| profile1_rate_lz77 | - | 352.7 (352.8) | 340 | - |
| profile1_rate_sparse | - | 344.5 (345.0) | 340 | 164.6 |
| profile1_rate_small | - | 344.2 (344.4) | 340 | 38.2 |
| profile1_rate_dense (three copies) | - | 316.5 (316.5) | 90 MB/s in | 165.4 |
| small_p1, added after the RTL | - | 344.5 | 340 | 30.9 |
| sparse_p1, 256-token segments | - | 331.2, listed | 340 | 164.4 |

The two 256-token cases are listed failures of `sim/top/full_known_failures.txt` with their measured causes (`runs/rate-loss-c6a172f.md`). The output path's reset sweep (16 runs of `engine_reset_open`, `link_reset_held`, `link_reset_later` and `segment_residues` at other seeds and reset points) passed 16 of 16 in `sim-full`.

## Other steps

```
coverage: 97.6% of RTL lines, target 90% met
tb_icarus: 332631 checks, 0 with an unknown control output   (at 905575c)
tb_top: 5 segments and 3103 tokens matched, 2 images          (netlist smoke test)
messages: 14284513 states, 122 s, pass
messages-engine-reset: 8588810 states, 91 s, pass
messages-both-resets: 21702809 states, 232 s, pass
pipeline: 469036 states, 149 s, pass
pipeline-flush: 186365 states, 52 s, pass
images: 3214035 states, 33 s, pass
```

All 22 flawed variants of the three models fail as required. CI: 715 Python tests, 16 of 16 and 3 of 3 short top-level tests, the profile mix, the boot test, 95 first-cycle runs with 4 known failures (`frame_fifo_strict`, `frame_fifo_early`, `frame_fifo_early_fast_link`, `frame_fifo_head_timing`), check_pins 130 ports and 0 errors, 6 of 6 planted faults caught (M02 equivalent). Synthesis gives 49,487 LUT4 sites in the shipping build and 49,595 in the upgrade build, with 137 DP16KD and 8 multipliers (`runs/synth-ace8917.md`). Yosys reports no missing asynchronous load value, and its 1,016 warnings are all unconnected shift inputs of the multipliers in `engine_multiply`.

## Not run here

- The units alone were not placed in the release. Their figures are in `runs/link-ooc-897e9cd.md`, `runs/engine-outpath-ooc-97e78f1.md` and `runs/control-ooc-ace8917.md`.
- The unit testbenches (`make -C sim/link test`, `make -C sim/output_path test` and `reset-sweep`, `make -C sim/review fence` and `overlap`, the control, engine and crossing checks) run by hand and are not release steps. Their last runs are in their records.
