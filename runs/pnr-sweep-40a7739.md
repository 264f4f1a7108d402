# Layout sweeps of both builds at 40a7739 and de2fd96

40a7739 joins the four fault mends, the release-after-event order, the split bridge reset copies and the pinned table blocks of `runs/route-congestion-b16b658.md` (layout `fifos-alias-settings`). de2fd96 adds a layout that also pins each engine's two multipliers beside its alias blocks (`fifos-alias-multipliers`), and 8ed29aa names the multiplier instances so that the pin takes them. The netlists are the same in both sweeps (SHA-256 e5ceddda04e3287e... shipping, 6e2ec969da64a9fd... upgrade), built with `make build/synth/diskos.json build/synth-upgrade/diskos.json` in a detached checkout of 40a7739. Each run is the Makefile's seed command:

```
make -k -j5 build/pnr/seed{1..5}/status [FLOORPLAN=fifos-alias-multipliers]
make -k -j5 build/pnr-upgrade/seed{1..5}/status [FLOORPLAN=fifos-alias-multipliers] \
    PNR_NETLIST=build/synth-upgrade/diskos.json PNR_DIR=build/pnr-upgrade
```

Figures are post-route MHz from each `report.json`, misses in bold. Every run routed, within 11 to 25 minutes with up to 14 runs on the machine, so the router congestion of release 2.1 did not come back on any of the 24 runs.

## Alias blocks and settings memory pinned (40a7739)

| Build | Seed | engine (90) | link (150) | SDRAM (100) | bridge (100) | |
|---|---|---|---|---|---|---|
| shipping | 1 | **83.85** | 160.90 | 113.22 | 117.33 | misses |
| shipping | 2 | 94.59 | 156.81 | 121.24 | 107.58 | closes |
| shipping | 3 | **88.43** | 168.83 | 126.94 | 107.69 | misses |
| shipping | 4 | 95.94 | 158.33 | 136.09 | 127.08 | closes |
| shipping | 5 | 92.23 | 155.50 | 111.64 | 117.88 | closes |
| upgrade | 1 | 90.96 | 173.16 | 132.71 | 103.46 | closes |
| upgrade | 2 | 94.24 | **147.73** | 114.18 | **96.32** | misses |
| upgrade | 3 | 90.96 | **148.43** | 116.66 | 101.77 | misses |
| upgrade | 4 | **89.49** | 177.75 | 123.32 | **88.65** | misses |
| upgrade | 5 | **79.02** | 162.21 | 129.25 | 103.57 | misses |
| upgrade | 6 | **86.87** | 159.46 | 119.01 | 104.05 | misses |
| upgrade | 7 | **89.60** | **143.33** | 123.41 | 101.37 | misses |
| upgrade | 8 | 93.87 | 165.73 | 126.71 | **99.41** | misses |
| upgrade | 9 | 90.93 | 164.69 | 126.50 | **98.05** | misses |

The shipping build closes on seeds 2, 4 and 5. The upgrade build closes on seed 1 alone of nine, so no committed seed of it can have a closing partner among the first three others. The limiting paths differ by seed:

- Engine clock: an engine's `alias_held` into a multiplier placed 14 to 20 columns from its pinned alias blocks (shipping seed 3, 11.31 ns with 9.59 ns of routing, multiplier at (83,58)), the loop's stage 5 into stage 6 across 16 rows (shipping seed 1, 11.93 ns), `symbol5` into `value_wide6` within four tiles but with 10.21 ns of routing (upgrade seed 5), and the engine's new choice register into its offer register 38 columns away (upgrade seed 4, `core.engines[1].engine.choice` (99,42) to `offer` (61,44), 11.17 ns).
- Bridge clock: a counter flop of `host_bridge` placed beside the bridge pads into the receive register's enable at x 44 to 50 (upgrade seeds 1 to 3 and 5, 9.65 to 10.38 ns, 7.3 to 8.0 ns of routing), and `receive_data` into the SDRAM unit's image FIFO (upgrade seed 4, 11.28 ns with 9.27 ns of routing).
- Link clock: the framer's `read_fifo` into `read_head` inside the link region (upgrade seed 2, 6.77 ns) and the sender's word registers beside the pads.

The split bridge reset copies of 9f13deb no longer appear among the limiting paths of any run.

## Multipliers pinned too (8ed29aa)

| Build | Seed | engine (90) | link (150) | SDRAM (100) | bridge (100) | |
|---|---|---|---|---|---|---|
| shipping | 1 | 93.82 | 152.46 | 120.03 | 115.67 | closes |
| shipping | 2 | **81.77** | 167.67 | 119.19 | 122.74 | misses |
| shipping | 3 | 90.50 | 173.40 | 100.77 | 108.28 | closes |
| shipping | 4 | **86.36** | 154.18 | 128.75 | 108.45 | misses |
| shipping | 5 | **77.88** | **149.34** | 130.53 | 120.92 | misses |
| upgrade | 1 | 92.56 | 151.86 | 123.06 | 106.00 | closes |
| upgrade | 2 | **89.90** | 162.87 | 107.46 | 101.36 | misses |
| upgrade | 3 | 91.58 | 173.31 | 118.13 | 107.26 | closes |
| upgrade | 4 | **84.98** | 160.33 | 108.62 | **94.97** | misses |
| upgrade | 5 | 95.89 | 175.19 | 121.89 | **98.98** | misses |

A first run of this layout named the multipliers by a prefix that ends inside an instance name (`loop.multiply_`), so the pin took none of them (`MULT 0/19` in every `floorplan.txt`) and the ten runs repeated the first sweep exactly. The instance names fix that (`MULT 2/19` and `2/25` per engine).

With the multipliers beside their alias blocks, shipping seeds 1 and 3 and upgrade seeds 1 and 3 close every clock. The `alias_held` to multiplier path is gone from every run. The engine clock's worst paths on the missing seeds are the loop's `symbol5` to `value_wide6` with 9.9 ns of routing (shipping seed 2), a slot reader's funnel into the loop's `bits_left4` across 15 rows (shipping seed 4), and the offer register into the loop's accept 34 columns away (shipping seed 5, 12.84 ns with 11.19 ns of routing).

## Choice

The Makefile now uses `fifos-alias-multipliers` with `SEED` 1 and `UPGRADE_SEED` 3. `make pnr-seeds` then routes shipping seeds 1, 2, 3 and 4, of which 1 and 3 close, and `make pnr-seeds-upgrade` upgrade seeds 3, 1, 2 and 4, of which 3 and 1 close. Both builds meet the sign-off rule on these runs; two of four seeds of each still miss, which stays listed. nextpnr reported no hold violation on any of the 24 runs.

## Not run

`make pnr` (region, crossing and skew checks, bitstream) was not run on these sweeps; the release runs it on both committed seeds.
