# Release runs of 32bee8e

`make release` from a clean clone of 32bee8e (`git clone /work/main`, `build` linked to an empty folder, `HOME` an empty folder), started 18:27 UTC on 2026-12-24. The RTL is that of a98be0e: the queue bar kept per bank (464ab55, `runs/queue-bar-464ab55.md`), the loop's late mark fields (c933f8c) and the SDRAM unit's reset copies (a98be0e, `runs/closure-a98be0e.md`). The shipping build commits seed 5, the upgrade build seed 3. Placement pictures: `runs/release-32bee8e.png` (shipping, seed 5) and `runs/release-32bee8e-upgrade.png` (upgrade, seed 3).

| Step | Result | Seconds |
|---|---|---|
| ci | pass | 1832 |
| cases | pass | 234 |
| pnr-seeds | pass | 1271 |
| pnr-seeds-upgrade | pass | 1534 |
| flash | pass | 25 |
| sim-full | pass | 3748 |
| sim-full-upgrade | pass | 4846 |
| coverage | pass | 2025 |
| sim-icarus | pass | 450 |
| sim-netlist | pass | 4426 |
| model | pass | 1017 |

CI ran beside out-of-context runs of the engine and control units, which were started with it.

## Timing

Engine / link / SDRAM / bridge MHz (targets 90 / 150 / 100 / 100). `make pnr` on each committed seed passed its checks: no hold violation, 0 region or pinned-block problems, 1,064 crossing endpoints in 265 groups with 0 problems, skew 0.0 ps over 16 pairs. The figures equal those of the sweep in `runs/closure-a98be0e.md`, whose netlists were synthesized from the same RTL.

| Seed | Shipping | Upgrade |
|---|---|---|
| committed | 5: 90.73 / 151.52 / 127.15 / 103.65 | 3: 93.76 / 166.97 / 126.10 / 114.81 |
| 1 | **89.81** / **149.43** / 118.61 / 124.92 | 92.05 / 173.64 / 119.53 / 118.71 |
| 2 | **85.19** / 150.11 / 118.96 / 119.12 | 91.47 / 164.53 / 114.85 / 124.07 |
| 3 | 95.68 / 152.65 / 125.74 / 121.62 | |
| 4 | | 96.07 / 183.99 / 118.16 / 120.64 |

```
seed5    engine_clock             90        90.73          0.089       0.413  PASS
seed5    link_clock              150       151.52          0.067       0.413  PASS
seed3    engine_clock             90        93.76          0.446       0.413  PASS      (upgrade)
```

The shipping build closes on 2 of 4 seeds (5 and 3), the upgrade build on 4 of 4, so both seed steps pass.

## Rates, M tokens/s

Seed 7, every token matched the model, no rate run listed as a known failure. Shipping `sim-full` (17 of 17): even 358.2, skewed 357.9, LZ77 355.8, sparse 354.7, mixed 357.7, small 355.5, dense 317.2 at 165.5 MB/s in, alternating 326.1 at 130.7 MB/s, short80 343.7, short128 349.2, short256 351.4, sparse 256-token 349.6, `narrow256_p0` 354.7, `twogroup_p0` 348.5, `fewgroup_p0` 340.9, `wide3_p0` 358.7, `alternate_p0` 348.9. Upgrade `sim-full-upgrade` (27 of 27): the shipping cases alike, profile 1 even 358.2, skewed 357.9, LZ77 355.8, sparse 354.6, small 355.5, dense 317.3, `small_p1` 354.0, short80/128/256 p1 342.6, 349.2, 351.8, sparse p1 350.3, `narrow256_p1` 354.9, `twogroup_p1` 354.2, `fewgroup_mix` 340.8, `alternate_p1` 349.3. The output path's reset sweep passed 16 of 16.

## Other steps

CI: 719 Python tests, 19 of 19 short tests, 3 of 3 upgrade short tests, profile mix, boot, 95 first-cycle runs and 4 listed, 6 of 6 planted faults, 1,832 s. Coverage 97.6%. Four-state run 332,631 checks, none with an unknown control output. Netlist smoke 3,103 tokens matched. Models: 7 runs up to 22,789,078 states, 23 flawed variants fail. Flash: golden 1,481,547 bytes at 0, upgrade 1,482,069 bytes at 0x400000, IDCODE 0x41113043, boot addresses checked. Synthesis 51,722 (shipping) and 51,817 (upgrade) LUT4 sites, 137 DP16KD, 8 multipliers.

## Not run

Besides the unit runs named in `runs/closure-a98be0e.md` and `runs/queue-bar-464ab55.md`, the unit testbenches, `make -C sim/control faults` and the mutation runs were not run for this release.
