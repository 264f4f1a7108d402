# Upgrade build out of context beside the shipping build (296da8c)

The upgrade image is the shipping RTL with `UPGRADE_SLOT` set. The parameter reaches the engine's loop and tables (context fold, map address) and the control unit's parser, table builder and scheduler. We timed both of these alone at 120 MHz on the engine clock, three seeds each, for both builds from the same tree. The tree is 296da8c, whose RTL equals 7b49cdf. 296da8c changes only the control unit's out-of-context script, which now takes `UPGRADE=1` and passes `-G UPGRADE_SLOT=1` to `read_slang`, as the engine script already did. The control and engine RTL were being changed elsewhere at the time, so these figures hold for the RTL of 7b49cdf.

```
TOP=ooc_loop UPGRADE=0 SEEDS=<n> BUILD=build/ooc/loop-shipping-seed<n> bash sim/engine/ooc_engine.sh
TOP=ooc_loop UPGRADE=1 SEEDS=<n> BUILD=build/ooc/loop-upgrade-seed<n> bash sim/engine/ooc_engine.sh
SEED=<n> UPGRADE=0 sim/control/ooc_timing.sh build/ooc/control-shipping-seed<n>
SEED=<n> UPGRADE=1 sim/control/ooc_timing.sh build/ooc/control-upgrade-seed<n>
python3 flow/check_crossings.py build/ooc/control-<build>-seed<n>/report.json
```

Both scripts run Yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`) and nextpnr-ecp5 0.11.1 with `--out-of-context --placer static`, one seed a run. The loop harness registers every port and has only the engine clock. The control unit is timed with engine 120, SDRAM 133.33 and link 200 MHz.

## Results

Loop and tables (`ooc_loop`), engine clock at 120 MHz:

| Build | Seed 1 | Seed 2 | Seed 3 | Worst path, seed by seed (logic + routing) |
|---|---|---|---|---|
| Shipping | 137.10 | 134.07 | 134.97 | window block RAM into `copy_value3` 4.62 + 2.67; `symbol5` into `value_wide6` 2.56 + 4.90; alias word `alias_held` into `both_limit5` 1.84 + 5.57 ns |
| Upgrade | 131.13 | 141.00 | 127.73 | `state1` into the map block RAM address 1.83 + 5.80; `layout5` into `value_far6` 2.58 + 4.51; upgrade map fold `map_profile_b` into `map_address_a` 2.83 + 5.00 ns |

Control unit (`control_unit`, with parser, builder and scheduler):

| Build | Seed | Engine (120 MHz) | SDRAM (133.33 MHz) | Link (200 MHz) | Worst engine path (logic + routing) |
|---|---|---|---|---|---|
| Shipping | 1 | 125.03 | 196.54 | 216.36 | scheduler `held_valid` into `pick_tag` 1.65 + 6.34 ns |
| Shipping | 2 | 128.72 | 188.25 | 211.60 | scheduler `build_valid` into `bank_state` 1.65 + 6.11 ns |
| Shipping | 3 | 128.37 | 212.27 | 218.29 | builder `bit_buffer` into the `finish_code` enable 2.55 + 5.24 ns |
| Upgrade | 1 | 131.27 | 183.69 | **196.81** | alias builder `over_top_cutoff` into the `run_next` enable 2.65 + 4.97 ns |
| Upgrade | 2 | 125.71 | 207.08 | 209.16 | scheduler `next_tag` into `refill_valid` 1.65 + 6.30 ns |
| Upgrade | 3 | 131.58 | 186.88 | 210.30 | scheduler `image_state` into `finished_flag` 1.84 + 5.76 ns |

The engine clock meets 120 MHz on every seed of both units in both builds. The smallest margin is 4.2% (control, shipping seed 1) and 4.8% for the upgrade build (control seed 2). No hold violation is reported, and the crossing check passes on all six control routes (`check_crossings: 50 crossing endpoints in 16 groups, 0 problems`). The placement estimates of the loop's shipping seed 3 and upgrade seed 1 (117.22 and 118.19 MHz) and of the control unit's shipping seed 2 (101.69 MHz) were below 120 MHz, and routing brought each above it.

On the loop's upgrade seed 3 the worst path is the upgrade map fold, which replaces the table write fold that limited the shipping loop on seed 3 at c1ba05b. It keeps 0.50 ns of the 8.33 ns period:

```
Info:   clk-to-q  0.40  0.40 Source tables.upgrade_fold.map_profile_b_TRELLIS_FF_Q.Q
Info:      setup  0.00  7.83 Source tables.map_address_a_TRELLIS_FF_Q_1.DI
Info: 2.83 ns logic, 5.00 ns routing
```

| Resource | Loop shipping | Loop upgrade | Control shipping | Control upgrade |
|---|---|---|---|---|
| LUT4 from synthesis | 1,720 | 1,726 | 5,681 | 5,696 |
| CCU2C | 281 | 285 | 989 | 991 |
| TRELLIS_DPR16X4 | 0 | 0 | 139 | 140 |
| FF | 2,483 | 2,485 | 4,114 | 4,121 |
| TRELLIS_COMB after packing | 2,760 | 2,774 | 9,143 | 9,172 |
| DP16KD | 18 | 18 | 7 | 7 |

The loop figures include the harness registers. The netlists of the two builds differ in every unit, which shows that the parameter reached synthesis in both scripts.

## The miss: control link clock, upgrade seed 1

The upgrade control unit misses 200 MHz on the link clock on seed 1 by 1.6%:

```
Info:   clk-to-q  0.40  0.40 Source acked_fifo.write_pointer_TRELLIS_FF_Q_1.Q
Info:    routing  0.92  1.32 Net acked_fifo.write_pointer[0] (74,43) -> (75,45)
Info:      setup  0.00  5.08 Source acked_ready_TRELLIS_FF_Q.DI
Info: 2.12 ns logic, 2.96 ns routing
ERROR: Max frequency for clock   'link_clock': 196.81 MHz (FAIL at 200.00 MHz)
```

The path is the write side of the acknowledged-segment FIFO (`dc_fifo`, 4 bits by 16). Since 50ef005 `write_ready` is a register loaded with the room left after the edge, so the pointer difference and the comparison with `DEPTH - 1` form two carry chains in a row in front of it. The worst link path of all six control routes ends at `acked_ready` in the same way, 4.58 to 5.08 ns long, and its share of routing decides the seed. `UPGRADE_SLOT` does not reach the link-clock logic of the control unit, so both builds place the same logic there. At a42a727, before the registered flags, the control unit's link clock reached 303.77, 238.89 and 246.49 MHz (`runs/control-ooc.md`, run 23). The link clock runs at 150 MHz on the real design, so the path has 1.6 ns in hand there, but the unit no longer keeps the third above its clock on every seed. Keeping the used count in a register would take one carry chain off the path. That was not tried, and no RTL was changed here.

## Not run

- The whole-engine harness (`make -C sim/engine ooc`, `ooc_engine`) does not elaborate at this RTL: `output_rings` instantiates `reset_copy` (`rtl/top/reset_copy.sv`), which the script's source list (`rtl/common`, `link_cells.sv`, `rtl/engine`) does not include. The instance came with the rings' link reset copies (826d1e5). With `reset_copy.sv` added by hand, `read_slang` and `hierarchy` pass, but that harness was not synthesized or placed. The slot readers and output rings were therefore not timed in either build. The upgrade build does not change them.
- Neither build was placed and routed as a whole design, so the upgrade build's clocks on the real pins are still open.
- nextpnr shows only the worst path of each clock, so the slack of the control unit's builder paths that `UPGRADE_SLOT` changes is known only where they are the worst (upgrade seed 1).
- A first start of the control unit's upgrade seed 2 was stopped during place and route, to keep three heavy jobs while the rate runs started. It was run again from the start, and the figures above are that run's.
