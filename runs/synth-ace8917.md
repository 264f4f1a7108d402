# Synthesis of both builds by unit, release 2.1 candidate (ace8917) against release 2.0 (c81682b)

The whole-design figures are from the release run of ace8917 (`make release`, its CI step's `make synth` and `make synth-upgrade`). The unit figures come from each unit synthesized alone, with the same `synth_ecp5 -nowidelut`, in a checkout of each commit:

```
make -j2 synth-units synth-units-upgrade build/synth/units/frame_fifo.json    # ace8917
make -j2 synth-units synth-units-upgrade                                       # c81682b
```

`frame_fifo` and `frame_mover` are new, so release 2.0 has no figure for them. A unit alone keeps logic that the whole design shares or removes at its boundary, so the unit rows do not add up to the whole design.

## Whole design

| Resource | Shipping 2.0 | Shipping 2.1 | Upgrade 2.0 | Upgrade 2.1 |
|---|---|---|---|---|
| all LUT4 sites | 44,409 | 49,487 | 44,423 | 49,595 |
| logic LUT4 | 31,999 | 35,423 | | 35,489 |
| carry LUT4 | 8,708 | 9,666 | | 9,702 |
| distributed RAM LUT4 | 3,702 | 4,398 | | 4,404 |
| flip-flops | 30,799 | 34,421 | | 34,437 |
| DP16KD | 129 | 137 | 129 | 137 |
| MULT18X18D | 8 | 8 | 8 | 8 |

The release 2.0 upgrade figures other than LUT4 sites and blocks are not in its record. The plan's estimates are about 49,000 LUTs and 158 blocks. The design has fewer blocks than the plan because the output rings take two DP16KD per engine, not four.

## By unit, shipping build

| Unit | LUT4 sites 2.0 | LUT4 sites 2.1 | FF 2.0 | FF 2.1 | DP16KD 2.0 | DP16KD 2.1 | MULT |
|---|---|---|---|---|---|---|---|
| host_unit | 2,496 | 2,463 | 2,103 | 2,143 | 4 | 4 | 0 |
| sdram_unit | 3,442 | 3,313 | 2,520 | 2,560 | 4 | 4 | 0 |
| control_unit | 8,938 | 9,111 | 4,239 | 4,254 | 7 | 7 | 0 |
| control_parser | 1,196 | 1,178 | 706 | 706 | 0 | 0 | 0 |
| control_scheduler | 4,663 | 4,693 | 2,158 | 2,169 | 2 | 2 | 0 |
| table_builder | 2,691 | 2,807 | 842 | 849 | 4 | 4 | 0 |
| engine (each of four) | 6,540 | 7,795 | 4,821 | 5,570 | 28 | 26 | 2 |
| slot_reader (each of 24) | 422 | 457 | 239 | 239 | 1 | 1 | 0 |
| engine_loop | 1,957 | 1,963 | 1,536 | 1,542 | 6 | 6 | 2 |
| engine_tables | 332 | 332 | 780 | 780 | 12 | 12 | 0 |
| output_rings | 1,638 | 1,625 | 906 | 712 | 4 | 2 | 0 |
| frame_mover | | 1,327 | | 931 | | 0 | 0 |
| frame_fifo (each of four) | | 211 | | 340 | | 4 | 0 |
| link_core | 3,769 | 2,511 | 2,697 | 1,846 | 2 | 2 | 0 |

Each engine grows by 1,255 LUT4 sites and 749 flip-flops, nearly all of it the frame mover: its per-slot identity and frame index, the job pipeline and the abort queue. The rings lose their dual-clock read side and half their blocks. The link loses 1,258 LUT4 sites and 851 flip-flops with the per-ring context and ring choice. Over four engines and four FIFOs the change adds about 5,000 LUT4 sites, against the few hundred an engine that the plan estimated.

## By unit, upgrade build

| Unit | LUT4 sites 2.0 | LUT4 sites 2.1 | FF 2.1 | DP16KD 2.1 |
|---|---|---|---|---|
| control_unit | 8,990 | 9,151 | 4,261 | 7 |
| control_parser | 1,193 | 1,197 | 706 | 0 |
| control_scheduler | 4,653 | 4,714 | 2,170 | 2 |
| table_builder | 2,721 | 2,793 | 855 | 4 |
| engine | 6,541 | 7,806 | 5,573 | 26 |
| engine_loop | 1,962 | 1,964 | 1,542 | 6 |
| engine_tables | 346 | 346 | 783 | 12 |
| host_unit | 2,467 | 2,441 | 2,143 | 4 |

Against the shipping build of the same commit, the context and table units grow by 0.1% (`engine_loop`, 1,963 to 1,964) and 4.2% (`engine_tables`, 332 to 346), and `table_builder` is 0.5% smaller, within the field upgrade's tenth.

## Not run

- `make unit-growth` was not run as a target. The growth figures above are read from the same unit runs.
- No unit was placed for this record. Timing of the units alone is in `runs/engine-outpath-ooc-97e78f1.md`, `runs/link-ooc-897e9cd.md` and `runs/control-reader-hold-c6a172f.md`.
