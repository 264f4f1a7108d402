# Release runs of 0823dc6

`make release` from a clean clone of 0823dc6 (`git clone /work/main`, `build` linked to an empty folder, `HOME` an empty folder), started 10:31 UTC on 2026-12-24. The RTL is that of e082b28 (scheduler: no queueing for images of fewer than 48 segments, `runs/few-group-queue-e082b28.md`). Placement pictures: `runs/release-0823dc6.png` (shipping, seed 3) and `runs/release-0823dc6-upgrade.png` (upgrade, seed 3).

| Step | Result | Seconds |
|---|---|---|
| ci | pass | 1629 |
| cases | pass | 242 |
| pnr-seeds | pass | 1148 |
| pnr-seeds-upgrade | FAIL (exit 2): none of the other seeds closes | 1475 |
| flash | pass | 26 |
| sim-full | pass | 3594 |
| sim-full-upgrade | pass | 4580 |
| coverage | pass | 1950 |
| sim-icarus | pass | 403 |
| sim-netlist | pass | 4547 |
| model | pass | 980 |

## Timing

Engine / link / SDRAM / bridge MHz (targets 90 / 150 / 100 / 100). `make pnr` on the committed seed 3 of each build passed its checks: no hold violation, 0 region or pinned-block problems, 1,064 crossing endpoints with 0 problems, skew 0.0 ps over 16 pairs.

| Seed | Shipping | Upgrade |
|---|---|---|
| 3 (committed) | 91.79 / 155.76 / 129.23 / 111.35 | 91.36 / 182.12 / 110.77 / 112.61 |
| 1 | 92.36 / 156.32 / 107.00 / 103.66 | 87.17 / 156.94 / 91.23 / 126.63 |
| 2 | 89.08 / 159.34 / 126.25 / 109.73 | 83.27 / 165.81 / 102.26 / 107.75 |
| 4 | 88.67 / 152.91 / 126.66 / 111.38 | 85.62 / 166.06 / 119.23 / 113.42 |

```
timing_report: FAIL none of the other seeds closes        (pnr-seeds-upgrade)
seed3    engine_clock             90        91.36          0.165       0.413  PASS
```

The shipping build closes on 2 of 4 seeds, the upgrade build on its committed seed only. The upgrade misses were not read.

## Rates, M tokens/s

Seed 7, every token matched the model. Shipping `sim-full`: even 358.2, skewed 357.9, LZ77 355.8, sparse 354.7, mixed 357.7, small 355.5, dense 317.2 at 165.5 MB/s in, alternating 326.1 at 130.7 MB/s, short80 343.7, short128 349.2, short256 351.4, sparse 256-token 349.6, `narrow256_p0` 354.7, `twogroup_p0` 348.5, `fewgroup_p0` 340.9, `wide3_p0` 358.7. Upgrade `sim-full-upgrade`: the same shipping cases alike, profile 1 even 358.2, skewed 357.9, LZ77 355.8, sparse 354.6, small 355.5, dense 317.3, `small_p1` 354.0, short80/128/256 p1 342.6, 349.2, 351.8, sparse p1 350.3, `narrow256_p1` 354.9, `twogroup_p1` 354.2, `fewgroup_mix` 340.8. No rate run is listed as a known failure; the output path's reset sweep passed 16 of 16.

## Other steps

CI: 719 Python tests, 19 of 19 short tests, 3 of 3 upgrade short tests, profile mix, boot, 95 first-cycle runs and 4 listed, 6 of 6 planted faults, 1,629 s. Coverage 97.6%. Four-state run 332,631 checks. Netlist smoke 3,103 tokens matched. Models: 7 runs up to 22,789,078 states, 23 flawed variants fail. Flash: golden 1,464,663 bytes, upgrade 1,466,759 bytes at 0x400000, IDCODE 0x41113043. Synthesis 51,143 (shipping) and 51,359 (upgrade) LUT4 sites, 137 DP16KD, 8 multipliers.

## Not run

The unit testbenches other than `make -C sim/control test` (102 of 102 at e082b28), `make -C sim/control faults` and the mutation runs were not run for this release.
