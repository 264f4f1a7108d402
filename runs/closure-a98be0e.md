# Engine accept and SDRAM reset copies (c933f8c, a98be0e)

The release of 0823dc6 closed the upgrade build on its committed seed 3 only, so `make pnr-seeds-upgrade` failed. The netlist of 49cb5e8 (same RTL) was synthesized again and routed on upgrade seeds 1, 2, 4 and 5 (`make build/pnr/seed<n>/status` with `PNR_NETLIST` and `PNR_DIR` pointed at the copy). The figures matched the release record to the last digit.

## Causes

```
seed 1  Source core.sdram_unit_reset_copy.reset_out_TRELLIS_FF_Q.Q
        routing 10.28  Net core.sdram_unit_reset (68,59) -> (78,24)
        Sink core.sdram.ring.record_write_data_TRELLIS_FF_Q_54.LSR        0.68 ns logic, 10.28 ns routing
seed 1  Source core.engines[1].engine.offer_TRELLIS_FF_Q_6.Q
        routing 3.04   (58,42) -> (105,42) ... assign_accept_LUT4_Z_D[1] (105,42) -> (69,47)
        routing 2.51   Net core.engines[1].engine.loop.assign_accept (69,47) -> (107,43)
        Sink ... readers[0].reader.active_next ... TRELLIS_FF_Q.DI          1.65 ns logic, 9.82 ns routing
seed 4  routing 5.46   Net core.engines[1].engine.choice[4] (104,45) -> (52,49), into offer_next   2.03 / 9.65 ns
seed 5  engine 3 loop, copy_large5 carry chains, 2.56 ns logic, 9.88 ns routing
```

- SDRAM clock. One reset copy drove the whole SDRAM unit. Its loads run from the ring and controller along the pins to the readers and fetch registers, which spread towards all four engines (`core.sdram.readers` from y 2 to y 91), so the copy sat near the middle of the die, 10.3 ns of routing from the ring.
- Engine clock, seeds 1, 2 and 4. The loop's accept enabled all nine segment registers of the slot. The fields that only the start mark reads (tag, index, gx, gy, first row) were placed towards the rings, which sit near the link at the left: on seed 1 engine 1's `segment_gx`, `segment_gy` and `segment_index` lay at x 46 to 53 and `segment_bank`, `segment_plane` and `busy` at x 103 to 108. The accept net spanned both, and the offer and next entries, at x 49 to 60 beside control, were pulled between them. Seed 2 has the same path, seed 4 the choice into the offer multiplexer.

## Mends

- c933f8c: the loop takes the mark fields a cycle after the accept, from a registered copy of the assignment (`late_take`, `late_*`), with mark copies of plane, rows and columns. The start mark leaves stage 6 at least six cycles after the accept and the done beat later still, so no cycle changes. The accept now enables only bank, plane, rows and columns, which stage 1 reads.
- a98be0e: the SDRAM unit makes four copies of its domain reset (crossings, ring, readers with the fetch registers, controller) in place of the one in `decoder_core`. The copies are one register deep as before, so every block leaves reset in the same cycle as before. The unit testbench's restart limit counts the copy's cycle (9 from the unit's input, 8 from the copy).

On upgrade seed 1 of a98be0e the ring's copy sits at (85,16), the controller's at (63,13) and the readers' at (88,47). Engine 1's mark registers lie at x 50 to 70 and its decode-side segment registers at x 107 to 111, beside `busy`. The worst engine paths read (shipping seeds 1, 2 and 4, upgrade seed 5) and SDRAM paths read (seeds 1 and 2 of both builds) include no reset net and no accept. Shipping seed 4's worst engine path, which closes at 94.07 MHz, is still engine 1's choice into the offer multiplexer (3.56 ns from (93,48) to (62,49)).

## Synthesis

`make synth` and `make synth-upgrade`: 51,722 and 51,817 LUT4 sites (51,143 and 51,359 at 0823dc6), 137 DP16KD, 8 multipliers. By count of the RTL the late copies take 113 flip-flops an engine (the assignment copy, the take bits and the mark copies of plane, rows and columns).

## Whole device

Five seeds of each build on the netlists of a98be0e, side by side (`make -k -j5 build/pnr/seed{1..5}/status`, and the upgrade's with `PNR_NETLIST` and `PNR_DIR`). Engine / link / SDRAM / bridge MHz, targets 90 / 150 / 100 / 100. The shipping seeds 1 to 4 before are those of the release record of 0823dc6 and seed 5 that of `runs/few-group-queue-e082b28.md` (same RTL).

| Seed | shipping 49cb5e8 | shipping a98be0e | upgrade 49cb5e8 | upgrade a98be0e |
|---|---|---|---|---|
| 1 | 92.36 / 156.32 / 107.00 / 103.66 | **89.81** / **149.43** / 118.61 / 124.92 | **87.17** / 156.94 / **91.23** / 126.63 | 92.05 / 173.64 / 119.53 / 118.71 |
| 2 | **89.08** / 159.34 / 126.25 / 109.73 | **85.19** / 150.11 / 118.96 / 119.12 | **83.27** / 165.81 / 102.26 / 107.75 | 91.47 / 164.53 / 114.85 / 124.07 |
| 3 | 91.79 / 155.76 / 129.23 / 111.35 | 95.68 / 152.65 / 125.74 / 121.62 | 91.36 / 182.12 / 110.77 / 112.61 | 93.76 / 166.97 / 126.10 / 114.81 |
| 4 | **88.67** / 152.91 / 126.66 / 111.38 | 94.07 / **148.46** / 122.91 / **96.55** | **85.62** / 166.06 / 119.23 / 113.42 | 96.07 / 183.99 / 118.16 / 120.64 |
| 5 | **86.39** / 158.81 / 119.92 / 112.21 | 90.73 / 151.52 / 127.15 / 103.65 | **80.42** / 176.55 / 120.82 / 125.34 | **85.32** / 155.01 / 129.23 / 110.39 |

The upgrade build closes on seeds 1 to 4 (1 of 5 before) and keeps seed 3. The shipping build closes on seeds 3 and 5, as many as before, but not on seeds 1, 2 and 4, so it commits seed 5, whose other seeds (1, 2, 3) include seed 3. No hold violation on any run. `make pnr` on shipping seed 5 and upgrade seed 3 passes the timing report, region check, crossing check, skew check (0.0 ps over 16 pairs) and bitstream.

The shipping misses: seed 1 by 0.024 ns on the engine clock (engine 0's `alias_held` into the loop's frequency logic, 1.34 ns logic, 9.80 ns routing) and 0.025 ns on the link clock (`framer.head_arriving`, 3.98 ns of routing over three tiles); seed 2 engine 3's loop (`symbol5` into `copy_large5`, 2.56 / 9.18 ns); seed 4 the link clock and the bridge clock, whose core reset copy sat at (12,20) beside its relay, 9.68 ns from the host at (124,32). Upgrade seed 5 misses in engine 0's loop (`alias_held` into `copy_symbol`). Shipping link slack on the closing seeds is 0.067 and 0.116 ns, less than at 0823dc6.

## Units alone

| Unit, seed | shipping | upgrade | Bar |
|---|---|---|---|
| engine (`SEEDS="1 2" bash sim/engine/ooc_engine.sh`), engine clock | 132.03, 134.34 | 136.48, 136.15 | 120 |
| engine, SDRAM clock | 162.47, 182.18 | 170.79, 175.90 | 133.33 |
| control (`SEED=<n> sh sim/control/ooc_timing.sh`), seed 1 | engine 125.83, SDRAM 170.85, link **193.20** | engine **118.05**, SDRAM 212.22, link 224.01 | 120, 133.33, 200 |
| control, seed 2 | 128.11, 195.58, 221.93 | 122.47, 190.62, 241.20 | |

The control misses on seed 1 run through the table builder (`bit_count`, and the scheduler's reset copy into `read_issue` and the alias table), which these commits do not touch.

## Checks

`make -C sim/engine test` (loop and engine runs, all seeds) passes. `make -C sim/sdram run` passes after the restart limit moved from 8 to 9; at 8 it failed with "PRECHARGE ALL 9 cycles after an sdram reset". `make -C sim first-cycle`: 95 passed, 4 known failures. The rate cases of `runs/queue-bar-464ab55.md` give the same figures on a98be0e's RTL.

## Not done

- The offer and next entries of engines 1 and 3 still sit beside control, 40 to 50 columns from their loops; a region for them was not tried.
- Seed 7 only for the rate runs. The shipping build's link clock has under 0.12 ns of slack on its closing seeds.
