# Out-of-context runs of one engine with its rings and frame mover

The engine now holds single-clock output rings and a frame mover in the engine domain, with the frame FIFO's write port as its output. We timed it in the engine harness (`sim/engine/ooc_engine.sv`), which now drives `ring_purge`, `frame_room` and `frame_flushing` from the engine-clock shift register and folds `frame_write`, `frame_data`, `frame_end` and `output_pending` into the engine-clock output. The link clock is gone from the harness, because the engine has no link-domain port left. The engine clock is constrained at 120 MHz and the sdram clock at 133 MHz, a third above 90 and 100 MHz.

```
BUILD=build/ooc-97e78f1    UPGRADE=0 bash sim/engine/ooc_engine.sh
BUILD=build/ooc-97e78f1-up UPGRADE=1 bash sim/engine/ooc_engine.sh
```

Both run `yosys` with `read_slang` and `synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --threads 1` on seeds 1 to 3, two at a time. The figures are the post-route ones.

## First run: a multiplier in the mover's load path

The first run (RTL of 448264d) missed 120 MHz on seeds 1 and 2 with 91.02 and 98.09 MHz after routing (seed 3 was not recorded). Every seed had the same path. The ring's base address was formed as `85 * ring` from the encoded choice, and Yosys put it into a MULT18X18D:

```
Info:      logic  3.07  9.21 Source dut.mover.issue_base_TRELLIS_FF_Q_2_DI_MULT18X18D_P2.P2
Info: 5.16 ns logic, 5.83 ns routing
```

b5e96b1 takes each field of the job through the one-hot choice as an AND-OR with constant bases, so neither an encoder nor a multiplier is in the load path. It also moves the ring level's grant term to the registered grant stage. 5213fcc then registers the mover's release in the rings and forms a frame's next address once per job instead of once per ring. At 5213fcc four of the six runs ended in the mover's commit, from `frame_flushing` through the increment and compare of the ring's frame count against the flush boundary. b687a24 prepares that compare beside the boundary (`drop_last`), so the commit only selects it. 97e78f1 gates `frame_write` and `frame_end` with `frame_flushing` after their registers, so that no write reaches the FIFO in the first cycle of its flush.

## Results

| Build | RTL | Seed 1 | Seed 2 | Seed 3 | sdram clock, seeds 1 to 3 |
|---|---|---|---|---|---|
| UPGRADE_SLOT 0 | 448264d | 91.02 (fail) | 98.09 (fail) | not recorded | not recorded |
| UPGRADE_SLOT 0 | b5e96b1 | 127.26 | 129.18 | 132.50 | 173.67, 179.95, 171.03 |
| UPGRADE_SLOT 1 | b5e96b1 | 134.57 | 133.32 | 121.73 | 177.94, 176.34, 180.57 |
| UPGRADE_SLOT 0 | 5213fcc | 133.69 | 131.67 | 133.44 | 150.22, 169.43, 175.19 |
| UPGRADE_SLOT 1 | 5213fcc | 132.05 | 125.66 | 123.38 | 176.99, 169.26, 148.10 |
| UPGRADE_SLOT 0 | b687a24 | 134.84 | 135.65 | 134.01 | 172.27, 178.38, 182.42 |
| UPGRADE_SLOT 1 | b687a24 | 124.32 | 133.10 | 135.91 | 140.98, 171.09, 160.75 |
| UPGRADE_SLOT 0 | 97e78f1 | 128.30 | 137.21 | 132.26 | 173.46, 173.64, 179.76 |
| UPGRADE_SLOT 1 | 97e78f1 | 129.68 | 135.10 | 128.14 | 161.11, 183.42, 162.15 |

Engine clock in MHz against 120. The logs give no hold figures, so hold was not checked. For comparison, the release 2.0 engine with its dual-clock rings reached 127.28, 126.84 and 125.77 MHz on the engine clock at c1ba05b and missed 200 MHz on its link clock (engine out-of-context run record).

## Limiting paths at 97e78f1

- UPGRADE_SLOT 0, seed 1: the slot readers' `cut_next` and `taken_last_next` (2.34 ns logic, 5.46 ns routing, 128.30 MHz).
- UPGRADE_SLOT 0, seed 2: the loop's `x_step` into `renorm` (4.09 ns logic, 3.20 ns routing).
- UPGRADE_SLOT 0, seed 3: the loop's `short_plain6` through `extra_count` into `extra_wide6` (2.56 ns logic, 5.00 ns routing).
- UPGRADE_SLOT 1, seeds 1 and 3: the loop's `context_offset` into the map memory's address (2.01 ns logic, 5.70 and 5.80 ns routing, 128.14 MHz on seed 3).
- UPGRADE_SLOT 1, seed 2: the rings' write arbiter, from the grant through `grant_kind` and `grant_ring` into `granted_cut` (1.84 ns logic, 5.57 ns routing, 135.10 MHz). This arbiter is the one of release 2.0.

At b687a24 the rings' write port and arbiter limited seed 1 of both builds (124.32 MHz for the upgrade build) and the loop the other seeds. No mover path is the worst on any seed at b687a24 or 97e78f1. At 5213fcc the mover's commit limited both builds' seeds 1 and 2 and the upgrade's seed 3:

```
Info:   clk-to-q  0.40  0.40 Source (harness flop driving frame_flushing)
Info:    routing  1.61  5.27 Net dut.mover.entry_final_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z
Info: 2.30 ns logic, 5.80 ns routing          (UPGRADE_SLOT 1, seed 3, 123.38 MHz)
```

## Resources

After packing at 97e78f1 the engine uses 8,518 TRELLIS_COMB (8,529 for the upgrade build), 5,929 TRELLIS_FF, 121 TRELLIS_RAMW, 26 DP16KD and 2 MULT18X18D. At c1ba05b the release 2.0 engine used 6,968 TRELLIS_COMB and 5,209 TRELLIS_FF with 28 DP16KD. Synthesized alone (`synth_ecp5 -nowidelut`), the rings give 933 LUT4, 151 CCU2C, 712 FF, 2 DP16KD and 65 DPR16X4, and the mover 1,010 LUT4, 81 CCU2C, 931 FF and 24 DPR16X4. The release 2.0 `output_rings` with its link side gave 986 LUT4, 144 CCU2C, 877 FF, 4 DP16KD and 53 DPR16X4.

## Tests at the same RTL

At 97e78f1 `make -C sim/engine test` passes its 7 loop runs and 10 engine runs (two of them with `ring_purge` held through an SDRAM reset's drain), `make -C sim/engine_io lint output_path` passes on three seeds, and `make -C sim/engine rate` gives 0.9961, 0.9969, 0.9997 and 0.9997 tokens a turn against the 0.99 floor with no turn lost to `ring_room`.

## Not run or not shown

- The whole design was not placed. `decoder_core` is not rewired on this branch, so the frame FIFO and the link side of the new path were not timed with the engine.
- The harness registers `frame_flushing` next to the engine and takes `frame_write` into a register beside it. In the whole design the FIFO's `write_flushing` comes from the left edge and feeds the mover's commit directly, and since 97e78f1 it also passes the gate on `frame_write` back to the FIFO's first write stage in the same cycle. Neither wire is timed here.
- Only the worst path of each seed is reported, so the slack of the other mover and ring paths is not known.
