# SDRAM unit out of context

The SDRAM unit was synthesized and placed alone at a third above each of its clocks: sdram and bridge at 133.33 MHz, engine at 120 MHz. The first runs failed badly, and the unit now meets every clock on three seeds. All figures are from commit 29838d7 with the common library of that commit.

```
yosys -p "read_slang rtl/common/*.sv rtl/sdram/sdram_controller.sv rtl/sdram/sdram_readers.sv \
    rtl/sdram/sdram_ring.sv rtl/sdram/sdram_unit.sv --top sdram_unit; \
    synth_ecp5 -nowidelut -top sdram_unit -json sdram.json; stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json sdram.json --sdc sdram.sdc \
    --out-of-context --placer static --seed N --report sdram_report.json
```

`sdram.sdc` holds one `create_clock` per port: 7.5 ns for `sdram_clock` and `bridge_clock`, 8.333 ns for `engine_clock`. An LPF cannot be used out of context, because nextpnr then asks for a location for every port.

## Cause and fix

The first run reached 81.85 MHz on the sdram clock. The path ran from the ring's task state through its priority chain to the image FIFO's read logic. Each later run exposed the next path, all with the same cure of one more register:

| Run | sdram clock | Critical path | Fix |
|---|---|---|---|
| 1 | 81.85 MHz | ring task priority into the image FIFO read port | two-word buffer in front of the ring, completion test and record memory output registered, queue entry latched |
| 2 | 88.90 MHz | task choice into the ring's registers | choice registered and acted on after a quiet IDLE cycle, start words registered |
| 3 | 110.20 MHz | 25-input round-robin written as a priority loop | lowest bit found as `v & -v` |
| 4 | 120.35 MHz | queue entry to burst length to write-back | burst length worked out while the entry is latched |
| 5 | 123.06 MHz | request FIFO output to queue lookup to FIFO read | holding register for the request |
| 6 | 122.76 MHz | gather level compare into the image buffer | room flag registered with a margin of four words |
| 7 | 104.35 MHz | new pick to queue head to entry index | pick registered one-hot, index formed a cycle later |
| 8 | 119.27 MHz | held request to queue lookup to queue write | lookup registered, write a cycle later |
| 9 | 123.62 MHz | pick to writer turn to grant registers | pick registered every cycle, settling lengthened to two cycles |
| 10 | 135.35 MHz | release base compare into the ring state | compare registered |
| 11 | 132.10 MHz | writer request compare into the burst registers | writer request registered, never raised the cycle after a grant |
| 12 | 144.49 MHz | `cancel` fan-out into the queue memory write | none needed |

Runs 10 and 11 show the spread that placement alone gives, about 3 MHz.

Every fix kept the unit testbench passing, including the rate test: 116.0 MB/s for the writer and 224.2 MB/s for the readers, with 85.0% of cycles carrying data.

## Result

| Seed | sdram (133.33) | bridge (133.33) | engine (120.00) |
|---|---|---|---|
| 1 | 144.49 MHz | 224.32 MHz | 236.97 MHz |
| 2 | 142.21 MHz | 199.76 MHz | 209.47 MHz |
| 3 | 141.46 MHz | 210.30 MHz | 228.89 MHz |

```
Info: Max frequency for clock  'sdram_clock': 144.49 MHz (PASS at 133.33 MHz)
Info: Max delay posedge bridge_clock -> posedge sdram_clock : 1.06 ns
Info: Max delay posedge engine_clock -> posedge sdram_clock : 1.13 ns
Info: Max delay posedge sdram_clock  -> posedge bridge_clock: 1.14 ns
Info: Max delay posedge sdram_clock  -> posedge engine_clock: 1.13 ns
```

Resources: 2,194 LUT4, 318 CCU2C, 65 TRELLIS_DPR16X4, 2,066 flip-flops and 4 DP16KD (3,406 TRELLIS_COMB after packing). The block RAMs are the image FIFO, the gather buffer and the image records. The 64-entry request queue and the small FIFOs went to distributed RAM.

Not checked here: hold, which this nextpnr does not report, and the I/O paths, which out of context have no pins. The crossing delays above are the routed delay into the first synchronizer stage only.

## After the gather, free-space and start-count changes

The ring now asks for a short burst when the last words of the oldest unwritten image sit in the gather buffer. The test is a 19-bit equality and a 5-bit compare into one register, so it adds no level in front of the writer request. `ring_status` became a register that shows 0 free bytes while the record table is full, and an abort word with bit 24 loads the start count. We reran seed 1 with the flow above at commit 1288a96, common library of that commit, and the unit meets every clock.

| Commit, seed 1 | sdram (133.33) | bridge (133.33) | engine (120.00) | LUT4 | CCU2C | Flip-flops | DP16KD |
|---|---|---|---|---|---|---|---|
| 29838d7 | 144.49 MHz | 224.32 MHz | 236.97 MHz | 2,194 | 318 | 2,066 | 4 |
| 1288a96 | 147.15 MHz | 221.53 MHz | 239.46 MHz | 2,245 | 338 | 2,126 | 4 |

```
Info: Max frequency for clock 'engine_clock': 239.46 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock  'sdram_clock': 147.15 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock 'bridge_clock': 221.53 MHz (PASS at 133.33 MHz)
Info: Max delay posedge sdram_clock  -> posedge engine_clock: 1.12 ns
```

The critical path (6.80 ns) now runs from the ring's two-word image buffer through the intake test to the engine abort acknowledge register, which the change did not touch. The sdram clock gained 2.7 MHz, within the spread that placement alone gives. Seeds 2 and 3 were not rerun, and hold and the I/O paths remain unchecked as above.

## After the park, the register reset values and the parked address pins

The controller now parks the part during a reset from its own pin registers (e54c42c, ccda18e), and the data registers of `sdram_readers` and `sdram_ring` gained reset values (47376b4). The flow above is now `sim/sdram/ooc.sh`, which writes `sdram.sdc` and runs Yosys and nextpnr for one seed. We ran seeds 1 to 3 at ccda18e, and the same script on an export of 144ad5b for comparison.

```
SEED=N sim/sdram/ooc.sh build/sdram/final-seedN
```

| Seed | sdram (133.33), 144ad5b | sdram, ccda18e | bridge (133.33) | engine (120.00) |
|---|---|---|---|---|
| 1 | 131.49 MHz (fail) | 151.84 MHz | 206.23 MHz | 260.76 MHz |
| 2 | 134.14 MHz | 148.19 MHz | 223.11 MHz | 229.57 MHz |
| 3 | 137.61 MHz | 144.89 MHz | 239.58 MHz | 249.19 MHz |

The bridge and engine columns are those of ccda18e. Every clock passes on all three seeds, with at least 8.7% over the target on the sdram clock. At 144ad5b the same script missed seed 1, so the unit had lost the margin recorded at 1288a96 before these changes. An intermediate run at bd0f9e0, before the address pins were parked, gave 140.29, 150.65 and 134.55 MHz.

```
Info: Max frequency for clock  'sdram_clock': 151.84 MHz (PASS at 133.33 MHz)
Info:   clk-to-q  0.40  0.40 Source ring.gather_write_pointer_TRELLIS_FF_Q_7.Q
Info:      setup  0.00  6.59 Source event_data_TRELLIS_FF_Q_19_DI_LUT4_C_Z_LUT4_D_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_1.CE
Info: 2.09 ns logic, 4.50 ns routing
```

On seeds 1 and 3 the critical path (6.59 and 6.90 ns) runs from the gather buffer's write pointer into the enable of the ring's event register, and on seed 2 from the image start length through the start test into the same register. At bd0f9e0 it ran from the image FIFO's level compare through the ring's buffer pop. None of these paths touches the controller, and most of each is routing.

Resources: 2,278 LUT4, 338 CCU2C, 65 TRELLIS_DPR16X4, 2,131 flip-flops and 4 DP16KD (3,544 TRELLIS_COMB after packing), against 2,241 LUT4 and 2,128 flip-flops at 144ad5b. Hold and the I/O paths remain unchecked as above; the I/O budget is in the pins part.

## After the pad reset of the park and the registered gather end

The controller now takes `sdram_pad_reset` and holds its park at the start while the pad registers are in reset (658dbda). The change is a few flops' worth of logic, but it moved the placement, and the sdram clock missed 133.33 MHz on all three seeds. The cause was not the controller. On every seed the critical path ended at the ring's `tail_gathered` register, through the tail test: `done_end[4:0] - write_pointer[4:0]` compared with `gather_level`, which is itself a subtraction, so two carry chains ran in series with routing between them (7.89 ns on seed 3, 2.1 ns of it carry logic).

```
Info:   clk-to-q  0.40  0.40 Source ring.tail_distance_CCU2C_S1_B1_TRELLIS_FF_Q.Q
Info:      setup  0.00  7.89 Source ring.tail_gathered_TRELLIS_FF_Q.DI
ERROR: Max frequency for clock  'sdram_clock': 126.73 MHz (FAIL at 133.33 MHz)
```

The ring now keeps `gather_end`, the ring address of the next word into the gather buffer. It counts up with every push and is rewound with the write pointer when an aborted image returns its space, so it always equals `write_pointer + gather_level`, which the unit testbench checks every cycle. The tail is in the buffer when `gather_end` has left the write pointer's 32-word block or its low five bits have reached those of `done_end`, which is a 19-bit equality and a 5-bit compare (aae5e9b). The unit testbench gives the same figures as before the change.

We ran the same script on an export of 532e224 (the controller before the pad reset) for comparison, and on the working tree of aae5e9b, three seeds side by side.

```
SEED=N sim/sdram/ooc.sh build/sdram/ooc-seedN
```

| Seed | sdram, 532e224 | sdram, pad reset only (658dbda) | sdram, aae5e9b | bridge, aae5e9b | engine, aae5e9b |
|---|---|---|---|---|---|
| 1 | 151.84 MHz | 129.42 MHz (fail) | 143.68 MHz | 209.29 MHz | 249.94 MHz |
| 2 | 148.19 MHz | 132.42 MHz (fail) | 135.37 MHz | 223.61 MHz | 220.99 MHz |
| 3 | 144.89 MHz | 126.73 MHz (fail) | 139.90 MHz | 220.85 MHz | 245.88 MHz |

Every clock passes on all three seeds at aae5e9b. The 532e224 figures repeat those of ccda18e exactly, as the unit's RTL did not change in between.

```
Info: Max frequency for clock  'sdram_clock': 135.37 MHz (PASS at 133.33 MHz)
Info:   clk-to-q  0.40  0.40 Source event_data_TRELLIS_FF_Q_18_DI_LUT4_D_C_LUT4_D_Z_TRELLIS_FF_CE_2.Q
Info:      setup  0.00  7.39 Source ring.allocate_pointer_TRELLIS_FF_Q_17.CE
Info: 1.94 ns logic, 5.44 ns routing
```

On seeds 2 and 3 the critical path now runs from the ring's event register into the enable of `allocate_pointer`, and on seed 1 from `cancel` into the write enable of the readers' queue memory. Both are mostly routing. Seed 2 passes by only 1.5%, so the unit's margin at 133 MHz is thin and depends on placement, as the 144ad5b runs above showed too.

Resources: 2,343 LUT4, 347 CCU2C, 65 TRELLIS_DPR16X4, 2,155 flip-flops and 4 DP16KD (3,631 TRELLIS_COMB after packing), against 2,278 LUT4 and 2,131 flip-flops at 532e224. The 24 extra flip-flops are `gather_end`. Hold and the I/O paths remain unchecked as above. The whole design was not synthesized or placed with these changes.

## Unit testbench figures at 658dbda

`make -C sim/sdram run` at 658dbda: the rate test measured 115.5 MB/s for the writer and 224.8 MB/s for the readers, with 85.1% of cycles carrying data. In the refresh test 396 refreshes came due behind a granted burst, and the longest gap was 1,533 cycles. In held_reset every bank was closed and `cke` low 13 cycles after the reset, and the restart's PRECHARGE ALL came 8 cycles after the release.

Earlier controllers fail the reset tests: held_reset on the `tRAS` maximum at 144ad5b (pads that dropped `cke` at once), open_row on the restart check with a 200 us wait before every restart, and reset_sweep with 25 PRECHARGE commands on the power-down exit edge at 532e224.

These figures stood in the SDRAM section of the decoder specification.
