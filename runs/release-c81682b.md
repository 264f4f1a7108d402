# Release 2.0 runs (c81682b)

`make release` from a clean clone of c81682b (`git clone /work/main`, `build` linked to an empty folder, `HOME` an empty folder), started 19:35 UTC on 2026-12-22. It ran CI first, then side by side: place and route of both builds on seeds 1 to 4 followed by the flash image, the rate cases and the full-length rate runs of both builds, coverage, the four-state run, the netlist smoke test and the link models. The RTL is that of 4a59ba5. Placement pictures: `runs/release-c81682b.png` (shipping, seed 1) and `runs/release-c81682b-upgrade.png` (upgrade, seed 1).

An earlier start at 59e080d, same RTL, was stopped after its CI step passed, because `flow/release.sh` refused the upgrade build's `pnr-seeds-upgrade` and `sim-full-upgrade` as missing targets. Its check read only rule lines that name one target. c81682b corrects the check. A name that no rule line has is still refused.

## Steps

| Step | Result | Seconds |
|---|---|---|
| ci | pass | 709 |
| cases | pass | 166 |
| pnr-seeds | FAIL (exit 2): seeds 2 and 3 miss, and the crossing check (below) | 708 |
| pnr-seeds-upgrade | FAIL (exit 2): no seed closes, and the crossing check | 1006 |
| flash | pass | 17 |
| sim-full | pass, 8 of 8 | 2462 |
| sim-full-upgrade | pass, 14 of 14 | 3314 |
| coverage | pass | 864 |
| sim-icarus | pass | 213 |
| sim-netlist | pass | 1997 |
| model | pass | 348 |

The release took 70 minutes. `make release` exits with status 2, because the two seed steps fail.

## Place and route

Layout `link-reset`, static placer, router2, region restore before routing, committed seed 1. nextpnr was run with one thread and gave the same figures as the pre-release runs of the same RTL in `runs/pnr-sweep-4a59ba5.md`.

| Build | Seed | engine (90) | link (150) | SDRAM (100) | bridge (100) | Every clock | Cells moved back |
|---|---|---|---|---|---|---|---|
| shipping | 1 | 90.07 (+0.009 ns) | 152.32 (+0.102 ns) | 111.96 | 121.42 | closes | 7 |
| shipping | 2 | 83.94 | 144.36 | 115.73 | 108.77 | misses | 5 |
| shipping | 3 | 83.20 | 137.85 | 119.98 | 120.32 | misses | 5 |
| shipping | 4 | 94.23 (+0.499 ns) | 150.85 (+0.038 ns) | 107.02 | 109.23 | closes | 15 |
| upgrade | 1 | 86.51 | 118.79 | 92.22 | 111.69 | misses | 14 |
| upgrade | 2 | 83.07 | 125.88 | 125.00 | 106.89 | misses | 8 |
| upgrade | 3 | 88.21 | 128.93 | 110.16 | 97.80 | misses | 20 |
| upgrade | 4 | 86.68 | 139.72 | 108.13 | 108.99 | misses | 13 |

Figures in MHz. No hold violation on any run, and the shortest routed register-to-register arrival is 0.413 ns or more in every clock. The shipping build closes every clock on the committed seed and on seed 4. The upgrade build closes on none.

| Build, seed | Clock | Worst path | Logic, routing |
|---|---|---|---|
| shipping 1 | engine | engine 0 slot reader 2 `hold` into the loop's `info2` | 1.66, 9.44 ns |
| shipping 1 | link | sender `x_payload` into the sender's word mux | 0.94, 5.62 ns |
| shipping 4 | engine | engine 0 slot reader 4 FIFO `write_flush_seen` into `bits` | 1.84, 8.78 ns |
| upgrade 1 | engine | engine 1 slot reader 1 `hold` into reader 0 | 1.84, 9.73 ns |
| upgrade 1 | link | sender `send_next` into `beat_seq` enable | 1.30, 7.13 ns |
| upgrade 1 | SDRAM | ring `start_words` | 8.97 ns of routing |
| upgrade 2 | engine | engine 2 slot reader 4 `by1` into `low` | 2.69, 9.35 ns |
| upgrade 4 | link | `beat_seq` into the sender's `send_next` | 1.48, 5.69 ns |

## Routed checks

```
floorplan: layout link-reset, routed netlist build/pnr/seed1/routed.json
link        16254        0  -
floorplan: 0 problems
check_skew: spread 0.0 ps over 16 pairs, window 300 ps
check_crossings: 1392 crossing endpoints in 385 groups, 8 problems
```

The region check passes on both builds' committed seed. The crossing check of the release failed on 8 endpoints: the last stage of each ring's two far-reset synchronizers in `flush_handshake`, which the acknowledgement round added (`engine.rings_reset` into `rings.flush.read_far_reset`, `rings.read_reset` into `rings.flush.read_reset_sync.reset_out`). The far-reset row of `flow/crossings.csv` knew a synchronizer's stages by the name `chain` and not by the output net that Yosys gives the last flop. After the row was extended (a2269dd), the same routed results give:

```
python3 flow/check_crossings.py build/pnr/seed1/report.json           # shipping seed 1
check_crossings: 1400 crossing endpoints in 393 groups, 0 problems
python3 flow/check_crossings.py build/pnr/seed4/report.json           # shipping seed 4
check_crossings: 1400 crossing endpoints in 393 groups, 0 problems
python3 flow/check_crossings.py build/pnr-upgrade/seed1/report.json   # upgrade seed 1
check_crossings: 1400 crossing endpoints in 393 groups, 0 problems
```

Seed 4's region and skew checks, run by hand on the release's route, also pass (0 outside, 0.0 ps).

## Flash image

```
check_flash: golden slot at 0x000000: 1337009 bytes, IDCODE 0x41113043, boot address 0x400000
check_flash: upgrade slot at 0x400000: 1340059 bytes, IDCODE 0x41113043, boot address 0x000000
check_flash: last page at 0xffff00 jumps to 0x000000
check_flash: pass build/flash/flash.bin
```

## Rate runs

Verilator, seed 7. Every token of every run matched the model, and no run came near the 10 ms watchdog.

| Case | Shipping, M tokens/s | Upgrade, M tokens/s | Target | Slowest codestream in, MB/s |
|---|---|---|---|---|
| rate_even | 355.3 | 355.3 | 340 | - |
| rate_skewed | 353.1 | 353.1 | 340 | 231.3 |
| rate_lz77 | 352.7 | 352.7 | 340 | - |
| rate_sparse | 344.9 | 344.9 | 340 | 164.1 |
| rate_mixed | 352.1 | 352.1 | 340 | 225.0 |
| rate_small | 344.2 | 344.2 | 340 | 37.9 |
| rate_dense (three copies) | 316.4 | 316.4 | 90 MB/s in | 165.4 |
| rate_alternating | 324.9 | 324.9 | 90 MB/s in | 134.8 |
| profile1_rate_even | - | 355.1 | 340 | - |
| profile1_rate_skewed | - | 353.0 | 340 | 231.2 |
| profile1_rate_lz77 | - | 352.8 | 340 | - |
| profile1_rate_sparse | - | 345.0 | 340 | 160.0 |
| profile1_rate_small | - | 344.4 | 340 | 38.8 |
| profile1_rate_dense (three copies) | - | 316.5 | 90 MB/s in | 316.5IN |

## Other steps

```
coverage: 97.3% of RTL lines, target 90% met
tb_icarus: 332598 checks, 0 with an unknown control output
tb_top: 5 segments and 3103 tokens matched, 2 images          (netlist smoke test)
messages: 14210633 states, 104 s, pass
pipeline: 469036 states, 105 s, pass
images: 1420810 states, 9 s, pass
```

All 15 flawed variants of the three models fail as required. CI: 432 Python tests, 12 of 12 and 3 of 3 short top-level tests, the boot test, 89 first-cycle runs with the known failure `rings_phases_strict`, check_pins 130 ports and 0 errors, 6 of 6 planted faults caught.

## Not run here

Out-of-context unit runs (their own records), the unit testbenches outside CI, the reset sweeps, the flush-order check and `sim-profile-mix`, and a board.

## Reading of the seed steps

`flow/timing_report.py --summary` fails a seed step only when the committed seed misses, when none of the other three seeds closes, or when a run has no post-route timing report. The step then fails on any check of `make pnr` on the committed seed. Seeds 2 and 3 of the shipping build miss, but seeds 1 and 4 close, so its summary met the rule, and its `pnr-seeds` step failed on the crossing check of seed 1 alone. The upgrade build's step failed on the summary (no seed closes) and on the same crossing check. The Steps table above lists the missed seeds beside the check that failed.
