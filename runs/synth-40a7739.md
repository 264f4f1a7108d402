# Synthesis of both builds at 40a7739 against release 2.1 (ace8917)

40a7739 carries the four fault mends (control event FIFO reset, epoch rule, flash status poll, slot pre-assignment), the release-after-event order in control, the split bridge reset copies and the pinned table blocks (a layout change only). The whole-design figures are `make build/synth/diskos.json build/synth-upgrade/diskos.json` in a detached checkout of 40a7739, and the unit figures `make -j2 synth-units` in the same checkout, with `synth_ecp5 -nowidelut`. The release 2.1 figures are from `runs/synth-ace8917.md`. The netlists' SHA-256 begin e5ceddda04e3287e (shipping) and 6e2ec969da64a9fd (upgrade).

## Whole design

| Resource | Shipping 2.1 | Shipping 40a7739 | Upgrade 2.1 | Upgrade 40a7739 |
|---|---|---|---|---|
| all LUT4 sites | 49,487 | 51,073 | 49,595 | 51,118 |
| logic LUT4 | 35,423 | 36,985 | 35,489 | 36,988 |
| carry LUT4 | 9,666 | 9,690 | 9,702 | 9,726 |
| distributed RAM LUT4 | 4,398 | 4,398 | 4,404 | 4,404 |
| flip-flops | 34,421 | 36,068 | 34,437 | 36,084 |
| DP16KD | 137 | 137 | 137 | 137 |
| MULT18X18D | 8 | 8 | 8 | 8 |

The device has 83,640 LUT4 sites, so the shipping build takes 61.1%.

## By unit, shipping build

| Unit | LUT4 sites 2.1 | LUT4 sites 40a7739 | FF 2.1 | FF 40a7739 |
|---|---|---|---|---|
| host_unit | 2,463 | 2,447 | 2,143 | 2,183 |
| control_scheduler | 4,693 | 5,052 | 2,169 | 2,317 |
| control_unit | 9,111 | 9,459 | 4,254 | 4,402 |
| engine (each of four) | 7,795 | 8,079 | 5,570 | 5,955 |
| slot_reader (each of 24) | 457 | 467 | 239 | 239 |
| engine_loop, engine_tables, output_rings, frame_mover, sdram_unit, link_core | unchanged within 1 site | | | |

The pre-assignment accounts for nearly all of the growth: each engine's six next-assignment registers, the offer register and its choice add 284 LUT4 sites and 385 flip-flops, and the scheduler's second record per slot and the per-engine choice registers add 359 LUT4 sites and 148 flip-flops. The host unit's event intake register adds 40 flip-flops and the flash poll state is absorbed in the window's sequencer.

## Not run

The upgrade build's unit figures (`make synth-units-upgrade`) were not run.
