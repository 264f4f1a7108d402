# Out-of-context runs of the control unit

The control unit (`rtl/control/control_unit.sv` with the common `sync_bit` and `dc_fifo`) was placed and routed alone. Each clock is constrained a third above its running frequency: engine 120 MHz (90) and sdram 133.33 MHz (100, the write side of the two crossing FIFOs). From run 16 the link clock is constrained too, at 200 MHz (150), for the write side of the acknowledged-segment FIFO and the link reset flop.

```
SEED=<n> sim/control/ooc_timing.sh build/control/<run>
```

The script runs `yosys` with `read_slang` and `synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static` with the clocks set by a pre-pack script. Runs 2 to 13 were made from the working tree on top of the commit named, and each fix was committed before the next run. Runs 14 and 15 are of committed RTL.

## Results

| Run | RTL | Seed | engine MHz | sdram MHz | Critical path (engine) |
|---|---|---|---|---|---|
| 1 | bd93895 | 1 | 74.50 | 114.31 | section window, bit extract, field checks, bit position |
| 2 | bd93895 | 1 | 83.81 | 120.41 | segment end, slot record lookup, per-image end count |
| 3 | ca990b7 | 1 | 85.60 | 126.15 | section window, bit extract, length decode, window enable |
| 4 | b1f868c | 1 | 91.02 | 113.24 | staging RAM output (4.3 ns clock-to-out), column count |
| 5 | b1f868c | 1 | 98.02 | 117.76 | refill count: tag mux, subtract, compare, add |
| 6 | 0393923 | 1 | 99.72 | 170.74 | bit extract, cluster map check, table write register |
| 7 | 0393923 | 1 | 110.88 | 137.10 | header length compare into the parse decision |
| 8 | 0393923 | 1 | 118.68 | 164.58 | section read length into the control read request |
| 8 | 0393923 | 2 | 116.01 | 159.31 | same |
| 9 | aac827b | 1 | 117.59 | 164.93 | segment table end sum and bound compare |
| 9 | aac827b | 2 | 112.82 | 176.99 | same |
| 10 | aac827b | 1 | 110.84 | 183.35 | bit buffer shift selected through the length decode |
| 10 | aac827b | 2 | 114.19 | 143.06 | tag mux into the host number memory, status word |
| 11 | 0904a3a | 1 | 108.34 | 161.58 | complete-image FIFO output, intake, per-image write enables |
| 11 | 0904a3a | 2 | 111.74 | 154.37 | same |
| 12 | 9816deb | 1 | 117.21 | 142.76 | intake decision into every per-image write enable |
| 12 | 9816deb | 2 | 122.47 | 203.67 | same |
| 13 | db7a413 | 1 | 123.11 | 192.05 | abort state and build result into the image mask |
| 13 | db7a413 | 2 | 126.95 | 151.08 | alias builder cutoff compare to stack top enable |
| 13 | db7a413 | 3 | 119.35 | 185.74 | abort state and build result into the image mask |
| 13 | db7a413 | 4 | 119.08 | 177.97 | request port fire into the staged counts |
| 14 | cc527a9 | 1 | 129.57 | 210.30 | refill count compare into the refill state |
| 14 | cc527a9 | 2 | 124.39 | 163.61 | alias builder stack top |
| 14 | cc527a9 | 3 | 122.06 | 182.38 | explicit symbol flag into the symbol counter |
| 14 | cc527a9 | 4 | 132.17 | 192.75 | refill scan tag into the refill request |
| 15 | 68f86e6 | 1 | 128.17 | 182.85 | alias builder cutoff into the underfull stack top |
| 15 | 68f86e6 | 2 | 120.28 | 185.05 | builder state, merge select, bit buffer merge |
| 15 | 68f86e6 | 3 | 124.92 | 192.86 | builder state into the bank state of a finished load |
| 15 | 68f86e6 | 4 | 129.63 | 154.94 | section size memory into the refill offset |
| 16 | 144ad5b | 1 | 124.10 | 162.55 | alias builder cutoff into the underfull stack top |
| 16 | 144ad5b | 2 | 127.28 | 140.75 | section size memory into the refill offset |
| 16 | 144ad5b | 3 | 127.89 | 185.80 | section size memory into the refill offset |
| 17 | 4b44080 | 1 | 118.64 | 172.59 | alias builder load cycle: set count minus one, stack memory read, underfull top |
| 17 | 4b44080 | 2 | 120.11 | 185.36 | the same into the overfull top |
| 18 | e9755fb | 1 | 129.12 | 199.88 | builder bits remaining compared with a field width, into the decoder state |
| 18 | e9755fb | 2 | 122.49 | 160.95 | refill scan tag into the refill tag enable |
| 18 | e9755fb | 3 | 125.55 | 189.57 | builder result into the bank state of a finished load |
| 19 | c2a2259 | 1 | 129.22 | 171.44 | image state into the scan's check flag and the refill tag |
| 19 | c2a2259 | 2 | 125.85 | 197.20 | alias builder underfull pop: stack memory read into the underfull top |
| 19 | c2a2259 | 3 | 127.45 | 203.54 | section size memory into the refill offset |

Run 15 is the committed state. Both clocks meet their targets on all four seeds, with 0.3% margin on seed 2. No hold violation is reported. After packing the unit has 7,307 TRELLIS_COMB cells (4,821 LUT4 and 715 CCU2C from synthesis, plus 97 TRELLIS_DPR16X4 with their 97 TRELLIS_RAMW), 3,573 FFs, 7 DP16KD and no MULT18X18D. Run 14 had two MULT18X18D, inferred for the constant products 143 P and 6 x engine, which run 15 replaced with a table and shifts.

The longest routed delays into a first synchronizer flop in run 15 (seed 1):

```
Info: Max delay posedge engine_clock -> posedge sdram_clock : 1.15 ns
Info: Max delay posedge sdram_clock  -> posedge engine_clock: 1.13 ns
```

The critical path of seed 2:

```
clk-to-q 0.40  builder.state
logic          builder.buffer_valid / held_valid  (merge select)
logic          builder.bit_buffer DI              (held word shifted to the fill level)
setup    8.31 ns total, 120.28 MHz
```

Run 16 is the committed state before the table builder's rework (review row 22), run 18 the state after it, and run 19 adds the scheduler's hold on loads of an image whose last segment is moving. Runs 16 and 19 were made from `git archive` exports of the commits named, runs 17 and 18 from copies of the working tree's RTL, which `diff -r` shows identical to the commits named (run 18 against an export of e9755fb). Seed 3 of run 17 was not run, because seed 1 had already failed.

| | Run 16 (before) | Run 18 (after) | Run 19 (committed) |
|---|---|---|---|
| engine clock, seeds 1 to 3 | 124.10, 127.28, 127.89 MHz | 129.12, 122.49, 125.55 MHz | 129.22, 125.85, 127.45 MHz |
| sdram clock, seeds 1 to 3 | 162.55, 140.75, 185.80 MHz | 199.88, 160.95, 189.57 MHz | 171.44, 197.20, 203.54 MHz |
| TRELLIS_COMB after packing | 7,342 | 8,050 | 8,184 |
| TRELLIS_FF | 3,573 | 3,754 | 3,761 |
| TRELLIS_RAMW (LUT memory write ports) | 97 | 139 | 139 |
| DP16KD | 7 | 7 | 7 |

Both clocks meet their targets on every seed of runs 18 and 19, with 2.1% margin on run 18's seed 2 and 4.9% on run 19's seed 2. No hold violation is reported. Seed 4 was not run.

## Causes and fixes

Runs 1 to 3. The section decoder read every field through a 32-to-1 bit extractor at a bit offset, and the number of bits consumed depended on the checks and, for explicit tables, on the length code just extracted. Without wide LUTs a 32-to-1 multiplexer is five LUT levels, so extractor, checks, offset adder and window enable made one 11 to 12 ns loop. Fix: fields are consumed whether or not they pass (a failed check ends the job), and the window became a 44-bit buffer whose bit 0 is the next section bit (run 10 onward), shifted right by the field width with the explicit shift selected by the length code itself. Words are merged at the fill level in a cycle that reads no field.

Runs 2, 4, 5. The scheduler did too much in one cycle: a segment end looked up the slot's tag and counted it in the same cycle, the pick read the staged counts through tag multiplexers, and the refill count subtracted, compared and added in series. Fix: ends are counted two cycles after their beat (the slot stays held meanwhile), each image keeps a small staged count with a registered flag, the staging RAM output is registered once more, and the refill and build scans decide a cycle after they look. Two of these changes let stale flags through, which the testbench caught: a refill of zero entries that became a 256 KiB read, and a second section check of an image that had just been retired. Both now re-check their condition at the decision.

Runs 7 to 11. The remaining paths were arithmetic feeding a decision in the same cycle: the header length bound, the control read length (builder chunk, refill and table chunk multiplies behind one multiplexer), the table's end sum and bound, the host number lookup for status words, and the intake decision straight from the FIFO output. Each source now presents a registered value, and a complete image is taken into a holding register before intake.

Runs 12 to 14. With the intake registered, the last failing paths on some seeds were the intake conditions into every per-image write enable, the abort state decode gating the build result into the image mask, and the request port's fire signal through the staged-count arithmetic. Fix: the intake acts a cycle after its conditions (none can turn false in that cycle), `aborting` became a flop of its own, the result writes lost their redundant abort gating, and the late fire signal only selects between staged counts worked out without it.

Run 17. The reworked builder keeps two sets of alias stacks, one classified while the other is paired, in 128-entry LUT memories addressed by set and depth. Its load cycle read the top of each stack at the set's count minus one, so a mux of the two sets' counts, a 7-bit subtract on a carry chain, the 8-to-1 read mux of the memory and the stack top's input mux were one path of 8.43 ns (118.64 MHz, 6.31 ns of it routing). Fix (e9755fb): the address of each stack's top is registered per set when its classification ends, and the pairing keeps its own registered read addresses, which it decrements on every pop. The read address is then a 2-to-1 mux of registers, and the path left the top of the report. The extra 42 LUT memory write ports and about 700 cells are the second stack set and its third stack for full buckets.

## Not checked

The placement is out of context: ports have no I/O timing, and the clocks are routed on general routing. The margin on seed 2 is small, so the unit's paths need a look again in the full design. The sdram clock covers only the write sides of the two `dc_fifo` instances. It ran between 113 and 210 MHz over these runs and between 155 and 193 MHz in run 15. Its worst paths in runs 1, 4, 5 and 7 went from the synchronized read pointer through the Gray decode and subtraction to `write_ready` and the block RAM write address, which is the common library's logic.

## Acknowledgement retire and the segment error counter (runs 16 and 17)

The unit gained the acknowledged-segment FIFO (16 x 4, link to engine), the link reset flop and its synchronizer, a 16-bit count of acknowledged segments and a touched flag for each of the eight images, the wider retire condition, and the 32-bit segment error counter. The script now also constrains `link_clock` at 200 MHz and writes nextpnr's detailed timing report, so that `flow/check_crossings.py` can be run on the out-of-context route.

```
SEED=<n> sim/control/ooc_timing.sh build/ooc/a58d7f5-seed<n>
python3 flow/check_crossings.py build/ooc/a58d7f5-seed<n>/report.json
```

| Run | RTL | Seed | engine MHz | sdram MHz | link MHz | Critical path (engine) |
|---|---|---|---|---|---|---|
| 16 | e857d55 and working tree | 1 | 126.69 | 128.14 | 266.38 | not kept |
| 17 | a58d7f5 | 1 | 126.42 | 186.05 | 254.26 | refill tag, section size memory, refill offset |
| 17 | a58d7f5 | 2 | 130.28 | 185.49 | 261.78 | hybrid-uint configuration check into the table data register |
| 17 | a58d7f5 | 3 | 127.83 | 157.48 | 265.75 | builder state, configuration check, bit count into the bit buffer |

Run 17 is the committed state. Every clock meets its target on all three seeds, and the engine clock has at least 5.3% margin. No hold violation is reported. None of the three engine paths runs through the new logic, and each is one that run 15 already showed.

Run 16 was made from the working tree before the commit, with the count compared for equality instead of `>=`. Its sdram clock missed 133.33 MHz on the fetch FIFO's read pointer Gray decode, eight LUT levels that zigzag between columns 90 and 94 (5.97 ns of routing in 7.80 ns):

```
clk-to-q 0.40  fetch_fifo.read_gray_sync.stage[0]
logic          fetch_fifo.read_pointer_seen DI (from_gray chain)
ERROR: Max frequency for clock  'sdram_clock': 128.14 MHz (FAIL at 133.33 MHz)
```

The same chain is the sdram critical path of run 17 seed 3 (157.48 MHz). It is the common library's `dc_fifo` logic, unchanged here, and it moves with the placement of the rest of the unit. We did not change it. The miss of run 16 shows that the sdram margin of this unit can vanish on an unlucky placement.

| | Run 15 (68f86e6) | Run 17 (a58d7f5) |
|---|---|---|
| LUT4 from synthesis | 4,821 | 5,151 |
| CCU2C | 715 | 868 |
| TRELLIS_DPR16X4 | 97 | 97 |
| FF | 3,573 | 3,863 |
| TRELLIS_COMB after packing | 7,307 | 8,023 |
| DP16KD | 7 | 7 |

The crossing check passes on all three routes of run 17, with 50 endpoints in 16 groups (seed 1):

```
synchronizer       link           engine            5    0.91    0.20    11.11  acked_fifo.write_gray_sync.stage[0]
synchronizer       link           engine            1    0.77    0.07    11.11  link_reset_sync.stage[0]
synchronizer       engine         link              5    0.97    0.26     6.67  acked_fifo.read_gray_sync.stage[0]
check_crossings: 50 crossing endpoints in 16 groups, 0 problems
```

Every endpoint in the routed report is a `stage[0]` flop. The write-to-read paths of the two LUT-memory FIFOs do not appear, because nextpnr has no timing arc from a `TRELLIS_DPR16X4` write clock to its read data.

The whole design was synthesized at 96d9178 (`make synth`, 10 min 40 s): 41,974 LUT4 sites, 28,312 flip-flops, 121 DP16KD, and `check_pins` passes on 130 ports. In that netlist `acked_valid` is tied low, so synthesis removes most of the acknowledgement counting, and the figure understates the unit.

Not checked: the whole design was not routed with this change, and its top-level tests were not run, because `link_core` does not drive the acknowledged-segment stream in this tree and no image of the whole design would retire.

