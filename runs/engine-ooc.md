# Out-of-context runs of one engine

One engine is timed alone with every clock a third above its running frequency: engine 120 MHz (90), sdram 133 MHz (100) and link 200 MHz (150). Two harnesses register every port in its own clock domain and feed it from a shift register, so each port is one pin with a `LOCATE` and no unconstrained I/O is left: `sim/engine/ooc_engine.sv` holds the whole engine (six slot readers, loop, tables, output rings) and `sim/engine/ooc_loop.sv` only the loop and its tables.

```
make -C sim/engine ooc          # whole engine, seeds 1 to 3 side by side
make -C sim/engine ooc-loop     # loop and tables
```

Both run `yosys` with `read_slang` (with `-v` on the ECP5 cell library) and `synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --threads 1 --seed N --report`. nextpnr exits with an error on any missed clock.

## Table write registers beside the memories (c1ba05b)

On the whole design at 96b6b5d the worst engine-clock path on seeds 3 and 4 ran inside engine 0's tables, from `write_address` through the context folding (`write_address[8:0] - 429` and its neighbors) into `map_address_a`, with 9.4 and 11.0 ns of routing (`runs/pnr-96b6b5d.md`). `write_address` fed the folding, the ten alias blocks, the settings and the image registers at once, so the placer left it near the control unit while the map block RAM sat in the engine's block RAM column.

c1ba05b adds a second register in `engine_tables`, copied per memory group (map, alias, settings, image) and kept apart with `keep`. The first register now has one load per bit, so the wire from the control unit ends at a flip-flop, and the folding runs from the map's own copy (`map_context_b`) into `map_address_a`. The alias block enables are decoded into the alias copy. Writes land one cycle later: the cluster settings and the LZ77 length layout are stored by the edge that ends the fifth cycle after the engine port, and a decode turn's stage 1 must come five cycles after the bank's last write, against four before. Control's first decode turn on a freshly loaded bank comes at least 16 cycles after its last write (the builder's drain and finish, the bank turning ready, the five assignment steps and the engine's eight cycles to its first decode), so 11 cycles of margin remain. The engine part of the specification (Table writes) gives the derivation.

`engine_tb` now also counts each bank's writes in flight from the engine port to the memory write and fails on any read of that bank meanwhile (decode and copy turns in stages 1 to 3, the start entry's link image in stage 6). The margin check moves from four to five cycles.

```
make -C sim/engine test                   # both testbenches, 15 runs, also from the 877db20 export
make -C sim/engine_io                     # lint, slot reader and rings
make lint
BUILD=build/ooc-engfix bash sim/engine/ooc_engine.sh
TOP=ooc_loop BUILD=build/loop-engfix bash sim/engine/ooc_engine.sh
```

The runs before the change are from an export of 877db20, whose engine RTL equals 08e27ef, made the same day with the same tools. They reproduce the 08e27ef figures below exactly, for the whole engine and the loop harness.

| Run | 877db20 (before) | c1ba05b (after) |
|---|---|---|
| Whole engine, engine clock, seeds 1 / 2 / 3 (MHz) | 127.24 / 129.57 / 126.33 | 127.28 / 126.84 / 125.77 |
| Whole engine, sdram clock at 133 MHz | 175.90 / 162.92 / 173.70 | 173.91 / 173.97 / 163.75 |
| Whole engine, link clock at 200 MHz | 195.81 / 179.24 / 183.92 (fail) | 183.08 / 176.06 / 189.61 (fail) |
| Loop and tables, engine clock | 131.10 / 132.26 / 133.26 | 127.60 / 138.56 / 135.78 |
| TRELLIS_COMB / TRELLIS_FF after packing | 6,996 / 5,102 | 6,968 / 5,209 |
| `engine_tb` cycles, 8 runs | 628,861 on run 1 | the same on all 8 runs |

The whole engine's worst paths at c1ba05b are the readers' as before: the loop's consume count into a fetch FIFO's block RAM clock enable (2.65 + 5.21 ns, seed 1), a reader's `hold` enable (2.34 + 5.55 ns, seed 2) and the consume count into the FIFO's output register (2.39 + 5.56 ns, seed 3). No table path is the worst on any seed. In the loop harness the folding is still the worst path on seed 3, now from the local copy:

```
Info:   clk-to-q  0.40  0.40 Source tables.map_context_b_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  7.36 Source tables.map_address_a_TRELLIS_FF_Q_7.DI
Info: 2.83 ns logic, 4.54 ns routing
```

That is 0.97 ns inside 120 MHz and 3.7 ns inside the running 90 MHz. Seed 1 of the loop harness ends in an alias word into `both_limit5` (1.84 + 6.00 ns) and seed 2 in `symbol5` into `value_far6` (2.56 + 4.66 ns).

Both engine testbenches pass bit for bit on all 15 runs, with the same cycle counts as 877db20 on every run. The in-flight check reports about 0.9 million reads checked against 150,854 writes a run (2.9 million on the slow run). `sim/engine_io` passes its lint and six runs, and `make lint` passes. Two planted faults were run once each and then removed:

- `+late_write=1` (a bank's image settings written again at each initial turn): the in-flight check fails at cycle 2791 on stages 1, 2 and 3 and on the start entry, beside the port-cycle check.
- The alias copies delayed by 16 more cycles, in a copy of the RTL under `build/plant`: the in-flight check fails at cycle 2784 (an initial turn reads bank 0 with 7 writes in flight), then stage 1 to 3 reads, and the run ends with 421 errors.

Not run or not shown here:

- The whole design was not placed and routed at c1ba05b, so the effect on the 90 MHz engine clock across the die is not measured. These harnesses register every port in the harness, so they cannot show the long table wire that the whole-design route found.
- Seeds 2 and 3 of the whole engine lost 2.7 and 0.6 MHz. Their worst paths are in the readers, which were not changed, so we take it for a placement difference from the 107 extra flip-flops. Only the worst path of each seed is reported, so the slack of the table paths in the whole engine is not known.
- The folding still holds about 2.8 ns of logic (two carry chains and a select) between two registers. Choosing one constant from the seven thresholds and adding it once was not tried.

## Readiness registered in stage 5 (88a5272, 08e27ef)

On the whole design the engine clock's worst path ran inside an engine's loop, from `info6` through `bits_ready6` and `go` into `state1` (floorplan run of 71c30e9, 11.28 ns, 1.84 ns logic and 9.44 ns routing). `go` was formed in stage 6 from the turn kind and the stage 6 copies of `bits_ready`, `ring_room` and `flushed`, and then selected about 150 bits of the next slot state across a loop spread over 33 rows. Every input of that decision is already sampled by stage 5, so 88a5272 forms it there and registers it as one strobe per kind of taken turn. Stage 6 has no readiness logic left, and the loop runs cycle for cycle as before (both testbenches give the same cycle counts on all 15 runs).

The runs below were made on the same day with the same tools, each from an export of its commit:

```
git archive <commit> | tar -x -C build/src-<commit>
cd build/src-<commit>
BUILD=build/ooc-<commit> bash sim/engine/ooc_engine.sh               # whole engine, seeds 1 to 3
TOP=ooc_loop BUILD=build/loop-<commit> bash sim/engine/ooc_engine.sh  # loop and tables
```

The export of 144ad5b has the engine RTL of 83cc373 and reproduces its figures exactly.

Whole engine, engine clock at 120 MHz:

| Commit | Seed 1 | Seed 2 | Seed 3 | Worst path, seed by seed (logic + routing) |
|---|---|---|---|---|
| 83cc373 (before) | 121.40 | 121.43 | 121.85 | reader consume into the FIFO's read side on every seed: 2.34 + 5.90, 2.39 + 5.84, 2.39 + 5.81 ns |
| 88a5272 | 127.70 | 126.44 | 127.15 | reader flush flag through the funnel into `bits` 1.84 + 6.00; reader consume into the FIFO's read enable 2.59 + 5.32; reader consume into the low word's clear 2.50 + 5.36 ns |
| 1d75d9a (reverted) | 125.90 | 122.62 | 127.45 | loop `x_step6` through `renorm` and the value into `state1` 1.65 + 6.29; reader consume into the read enable 2.09 + 6.06; loop `renorm` 1.84 + 6.01 ns |
| 08e27ef (after) | 127.24 | 129.57 | 126.33 | reader consume into the read enable 2.65 + 5.21; reader consume into the FIFO's read side 2.39 + 5.32; ring write arbiter 1.84 + 6.08 ns |

Loop and tables alone, engine clock at 120 MHz:

| Commit | Seed 1 | Seed 2 | Seed 3 | Worst path, seed by seed (logic + routing) |
|---|---|---|---|---|
| 83cc373 (before) | 133.92 | 133.16 | 133.07 | stage 5 `symbol5` through `n` into `extra_place6` 2.56 + 4.91; table port context folding 2.76 + 4.75; `x_step6` through `renorm` and the value into `state1` 1.65 + 5.86 ns |
| 88a5272 | 136.52 | 138.85 | 133.76 | table port context folding 2.88 + 4.44; stage 1 context into the map address 2.05 + 5.15; table port context folding 2.70 + 4.77 ns |
| 08e27ef (after) | 131.10 | 132.26 | 133.26 | window block RAM output into `copy_value3` 4.62 + 3.01; table port context folding 2.54 + 5.02; multiplier into the stage 5 `renorm` test 4.60 + 2.90 ns |

These harnesses never showed the `go` path as the worst, because the loop packs tightly when it is alone, so the gain on that path has to be read from a whole-design route (see Whole design). They do show that the loop alone keeps 0.70 to 0.83 ns of its 8.33 ns at 08e27ef, with a block RAM or the multiplier taking more than half of each worst path, and that the loop holds no worst path of the whole engine on any seed. The 08e27ef loop runs were made one seed at a time (`SEEDS=N`, `BUILD=build/loop-08e27ef-sN`) to stay within three place-and-route jobs beside the whole-design runs.

Two further changes were tried on the paths that came next:

- 1d75d9a kept the bits left in a reader's low word in a register, so that a consume compared the count with it instead of going through the offset adder. It cost 21 LUT4, 3 CCU2C and 6 flip-flops a reader (about 500 LUT4 over 24 readers) and gained nothing measurable: the reader path into the FIFO's read enable was 8.15 ns on seed 2 against 7.91 ns without it. 32e232d reverted it. The rest of that path is the read side of `dc_fifo` (its `advance` and `fetch` terms into the block RAM's clock enable), which belongs to the common library.
- 08e27ef forms the renormalization test in stage 5 from the products and the offset, beside the step adder, so `renorm` is a register in stage 6. This removed the `x_step6` path that the loop harness showed on seed 3 of 83cc373 and the whole engine on seeds 1 and 3 of 1d75d9a.

The ring write arbiter, worst on seed 3 of 08e27ef, is in `output_rings`, which was not changed here.

After packing, 08e27ef has 6,996 TRELLIS_COMB, 5,102 TRELLIS_FF and 61 TRELLIS_RAMW, against 7,063, 5,097 and 61 at 83cc373. The sdram clock passes on every seed (162.9 to 175.9 MHz), and the link clock misses 200 MHz on every seed (179.2 to 195.8 MHz), as before.

## Whole design

The whole design was placed and routed with the committed `link-only` floorplan, as `make pnr` does, from exports of 144ad5b (before) and 08e27ef (after):

```
make build/synth/diskos.json
make build/pnr/seed1/status      # then seed2
python3 flow/timing_report.py build/pnr/seed1
```

| Clock | Target MHz | 144ad5b seed 1 | 08e27ef seed 1 |
|---|---|---|---|
| engine_clock | 90 | 95.12 | not routed |
| link_clock | 150 | 107.81 | not routed |
| sdram_clock | 100 | 113.65 | not routed |
| bridge_clk | 100 | 110.91 | not routed |

At 144ad5b the engine clock passed on seed 1, and its worst path was not the loop's `go` path but a reader's flush flag through the funnel into `bits` in engine 3 (10.51 ns, 1.84 ns logic and 8.68 ns routing), so this seed does not show the path that the floorplan run of 71c30e9 found. At 08e27ef `router2` did not converge on seed 1: after 224 passes (37 minutes of placement and routing) it still had 275 overused wires and the count was rising, so we stopped it. nextpnr's estimate after placement gave the engine clock 68.1 MHz at 08e27ef against 84.6 MHz at 144ad5b. Seed 2 of both commits was placed but not routed: both jobs were terminated from outside in their first routing pass, 20 minutes in, and there was no time to run them again. Their estimates after placement:

| Clock | 144ad5b seed 1 | 08e27ef seed 1 | 144ad5b seed 2 | 08e27ef seed 2 |
|---|---|---|---|---|
| engine_clock | 84.58 | 68.14 | 79.57 | 64.60 |
| link_clock | 104.48 | 103.70 | 102.55 | 95.96 |

The estimate of the engine clock is 15 MHz lower after the change on both seeds. nextpnr prints no path with the estimate, so the cause is not known. The strobes take `ring_room` from the rings in the link region and `flushed` from the six readers, one LUT level deeper than `ring_room6` and `flushed6` did, and `renorm` now starts at a multiplier, which is placed in a fixed DSP column. Either could lengthen a path on the whole die that neither harness shows. Whether the routed engine clock gains or loses at 08e27ef is therefore open.

## Boundary registers (83cc373)

Commit 83cc373, whole engine, run beside de945d2 (the engine of 63e6522) with the same tools on the same day:

| Seed | engine 120 MHz, de945d2 | engine 120 MHz, 83cc373 | sdram 133 MHz, 83cc373 | link 200 MHz, 83cc373 |
|---|---|---|---|---|
| 1 | 132.05 | 121.40 | 175.35 | 189.61 (fail) |
| 2 | 129.37 | 121.43 | 161.19 | 189.86 (fail) |
| 3 | 121.97 | 121.85 | 168.35 | 192.12 (fail) |

83cc373 registers every engine-domain port at the engine's edge: a two-entry slice on the assignment port, so `assign_ready` is a register, the done beat and `slot_busy` as registers, and the table writes through one register stage. The engine reset enters through one register and a copy for each block. This is the fix for the whole-design route of f93f014, whose worst engine path ran from the engine reset through the control scheduler into an engine's `assign_accept` and back. These harnesses register every port in the harness, so they cannot show that path, and the whole-design run has to.

After packing: 7,063 TRELLIS_COMB (8% of the device), 5,097 TRELLIS_FF, 61 TRELLIS_RAMW, 26 DP16KD, 2 MULT18X18D, against 6,880 and 4,881 at de945d2. Synthesis gives 4,873 LUT4, 607 CCU2C and 61 TRELLIS_DPR16X4.

The engine clock passes 120 MHz on all three seeds, but with less margin than before on seeds 1 and 2. The worst path on every seed is the one that de945d2 also has on seeds 1 and 2: a consume count into a reader's window logic and on into its fetch FIFO's read pointer. On 83cc373 it starts at the loop's count register instead of the reader's own offset, 1.1 ns away:

```
Info:   clk-to-q  0.40  0.40 Source dut.loop.reader_consume_count_TRELLIS_FF_Q_7.Q
Info:      setup  0.00  8.24 Source dut.readers[5].reader.fifo.read_flush_LUT4_C_1_A_TRELLIS_FF_Q.CE
Info: 2.34 ns logic, 5.90 ns routing
```

The first run of 83cc373's engine (working tree, before the ring-room table) reached 124.47 / 123.18 / 124.92 MHz, with `ring_room`'s adder chain in the output rings as the worst path at 8.03 ns on seed 1. Counting a waiting start as one more term had lengthened it. The one-bit terms now go through a table, and the rings left the worst paths.

The link clock misses 200 MHz on every seed, as before. Its worst path is still the ring memory's output straight into the first register of the link side, which the block RAM's own 4.26 ns leaves 0.74 ns to reach. At the link's running 150 MHz it has 1.2 ns to spare.

## How the loop got there

The loop and its tables were iterated alone first. Each row is one change and its three seeds, in the order made, with the worst path of the run before the change. Rows without a commit were working-tree states between the commits named; runs 1 to 10 used a build-folder copy of the loop harness.

| Run | Worst path before the change | Change | Seeds 1 / 2 / 3 (MHz) |
|---|---|---|---|
| 1 (71e47ec) | | first loop, windows and alias tables in block RAM | 88.6 / - / - |
| 2 | stage 5: token, shift, subtract and compares in one chain, 11.3 ns | layout constants per configuration in stage 3 | 78.2 / 74.9 / 78.4 |
| 3 | stage 3: the settings block RAM (4.26 ns) into the layout logic, 12.8 ns | raw setting registered, layout formed in stage 4 | 101.6 / 100.0 / 99.6 |
| 4 | stage 1: neighbor-count LUT RAM, add and bucket into the map address, 10.0 ns | count above the next block read one turn ahead | 95.5 / 96.7 / 99.9 |
| 5 | stage 4: 10-to-1 alias multiplexer, copy test and layout multiplexer, 10.5 ns | alias words cleared by read reset and ORed | 105.3 / 100.6 / 109.9 |
| 6 | stage 5: extra-bit mask as a compare per bit, 9.9 ns | mask moved to stage 6 | 108.9 / 109.4 / 110.9 |
| 7 | stage 5: overrun limits as two chained subtracts, 9.2 ns | layout stored ready made by the table port; stage 6 writes independent of the error | 102.7 / 108.0 / 103.9 |
| 8 | stage 3 and 4: layout derived from settings, 9.7 ns | alias OR in stage 3; checks on `n` in stage 6 | 115.9 / 115.3 / 109.9 |
| 9 | stage 6: compares on `n` in front of the error code, 10.6 ns | stage 6 fields other than phase and code no longer wait for the error | 102.4 / 104.4 / 100.2 |
| 10 (b5c39f1) | stage 6: mask compares as carry chains into the value, 10.0 ns | bits placed and extra-bit positions marked in stage 5 | 123.1 / 124.0 / 126.0 |
| 11 (ea8f729) | | reader interface changes (bits_ready in stage 2, flushed input) | 115.0 / 117.5 / 115.2 |
| 12 | stage 2: map output through an adder to the block select, 8.7 ns | block select sent as bank and cluster / 8 | 119.2 / 114.8 / 122.9 |
| 13 | stage 2 read reset (8.4 ns) and stage 6 compare into the error (8.7 ns) | select in the held register; every check a stage 5 flag with constants | 109.3 / 114.4 / 123.6 |
| 14 | stage 2: Yosys collision bypass, an address compare in front of each alias block, 9.2 ns | `no_rw_check` on the table memories | 114.3 / 129.2 / 115.1 |
| 15 | table port: context folding into the map write address, 8.8 ns | folded address registered | 130.3 / 124.4 / 119.8 |
| 16 (b8c9417) | stage 5: fabric register, multiplier (3.07 ns) and 32-bit add, 8.35 ns | multiplier input registers inside the MULT18X18D | 128.9 / 134.0 / 134.6 |
| 17 (83cc373) | | done beat registered, phase and slot reset alone, pickup in stage 1 | 133.9 / 133.2 / 133.1 |

Run 9 went backwards: the compares moved into stage 6 sat in front of the error code, which then fed every field of the slot state. Runs 11 to 16 were needed because the reader's registered `bits` forced the loop to sample earlier, which moved logic back into stages 2 to 4.

We also tried the multiplier's pipeline register, which would split the multiply over stages 4 and 5. nextpnr timed the multiplier as unregistered with that option alone (3.07 ns from A to P, and a path from stage 4 logic through the multiplier into the stage 5 adder), so we use the input registers, which it times as 3.05 ns from the clock.

On the whole engine, run e1 (a302b8d with the readers and rings of that time) reached 85.8 / 85.1 / 94.1 MHz on the engine clock, all on paths inside the output rings and the fetch FIFOs, which have been restaged since. Run e2 (b8c9417) reached 122.4 / 124.9 / 131.8 MHz, with the shared consume-count bus as the worst path on seeds 1 and 2 (8.17 ns). A register per reader (6c0aa52) gave 127.32 / 131.63 / 134.35 MHz, with the link at 181.49 / 187.55 / 180.28 MHz and the same 6,894 TRELLIS_COMB and 4,881 TRELLIS_FF as de945d2.

## Not met or not checked

- The link clock misses 200 MHz by 0.1 to 0.6 ns at 08e27ef (0.4 to 1.2 ns at 83cc373), on the ring memory's output into the harness's first link register, which was not changed here. It is met at 150 MHz.
- At 08e27ef the engine clock keeps 0.42 to 0.61 ns of its third of margin. The worst paths run from a reader's consume into `dc_fifo`'s read side (seeds 1 and 2) and through the rings' write arbiter (seed 3), neither of which is in the loop. The reader change that was tried on the first of them (1d75d9a) did not help and was reverted.
- The whole design was not routed at 08e27ef. Seed 1 did not converge, seed 2 was cut off, and both placement estimates of the engine clock are about 15 MHz below 144ad5b's (see Whole design). The effect of the change on the engine clock across the die is unmeasured and may be negative.
- Equivalence of the stage 5 strobes with the former stage 6 `go` is shown by simulation only (identical cycle counts on every engine testbench run and the stale-sample check), not by a formal proof.
- The boundary registers are checked only by simulation here. Whether the engine clock closes at 90 MHz across units needs the next whole-design route.
- The runs are out of context: the clocks are not on global networks and the ports sit on arbitrary pins, so the whole-design run decides.
- nextpnr reports no hold check for these runs.
- The `SYNTHESIS` branch of `engine_multiply` is not simulated, because the Yosys cell library has no simulation model of the MULT18X18D. The testbenches use the registered `a * b` branch.

## Engine testbench counts

The engine section of the decoder specification quoted these counts of `make -C sim/engine test`, without naming the commit: the stimulus holds 131 images, 607 segments and 296,750 tokens; the table-write checks report a least margin of 11 cycles and about 0.9 million reads checked against 150,854 writes; the readiness check covered 256,239 turns in the first run of each testbench. With the link read at 20% and a gap of 100 cycles after each frame, `make -C sim/engine rate` fails at 0.58 tokens a turn.

## Release commit a42a727

The release commit adds the registered ring-to-framer interface (four DP16KD per engine, read through their output registers) to the engine of c1ba05b. The script now also reads `rtl/link/link_cells.sv`, which declares the DP16KD cell with the parameters that the rings set; without it the run stopped at `unknown module 'DP16KD'`.

```
BUILD=build/ooc-a42a727 bash sim/engine/ooc_engine.sh
```

| Seed | Engine clock (120 MHz) | Link clock (200 MHz) | SDRAM clock (133 MHz) | Worst engine path |
|---|---|---|---|---|
| 1 | 122.73 | 220.60 | 168.98 | reader 0 FIFO `read_flush`, 2.02 ns logic, 6.13 ns routing |
| 2 | 129.85 | 214.41 | 167.31 | reader 0 FIFO `write_flush_seen`, 2.02 ns logic, 5.69 ns routing |
| 3 | 121.36 | 209.82 | 176.15 | loop `reader_consume_count`, 2.21 ns logic, 6.03 ns routing |

Every clock passes on all three seeds. Seed 3 keeps 1.1% over 120 MHz.

## Slot reader head clearing (5915167)

On seed 4 of the release run (a42a727) the engine clock's worst path was the funnel of engine 2's slot 5 reader into `bits`, 2.34 ns of logic and 9.19 ns of routing. The head word was cleared with `usable`, which takes the FIFO's output valid and its three flush flags, so the flush state passed through the clear and all five funnel steps. At 5915167 the head is cleared by `taken_last` alone, a flop of the reader, because every other unusable case has `bits_ready` low or a flush that cuts the segment (engine part, Reader and ring timing).

The script of 7b49cdf no longer elaborated, because the rings instantiate `reset_copy` since 826d1e5 (`unknown module 'reset_copy'`). 5915167 adds `rtl/top/reset_copy.sv` to its sources, and both columns below use that script on exports of the commits named:

```
BUILD=build/ooc-engine-<commit> bash sim/engine/ooc_engine.sh
```

| Seed | Engine clock (120 MHz), 7b49cdf | Engine clock, 5915167 | Link clock (200 MHz), 5915167 | SDRAM clock (133 MHz), 5915167 |
|---|---|---|---|---|
| 1 | 121.37 | 120.95 | 213.77 | 171.67 |
| 2 | 124.10 | 122.28 | 211.86 | 178.28 |
| 3 | 128.49 | 132.35 | 219.25 | 171.70 |

Every clock passes on all three seeds of both commits. The funnel was not the worst path of this harness before or after. On every seed of both commits the worst engine path runs from the loop's consume count (7b49cdf, seeds 1 and 3) or a reader flop that Yosys named after a funnel net (the other four) through the reader's consume logic into its FIFO's read side (block RAM read enable, `read_gray` or output register enables), 2.2 to 2.7 ns of logic and 5.2 to 5.8 ns of routing, so the figures move with the placement of that path. Seed 1 of 5915167 keeps 0.8% over 120 MHz.

| | 7b49cdf | 5915167 |
|---|---|---|
| LUT4 from synthesis | 4,888 | 4,745 |
| CCU2C | 594 | 591 |
| TRELLIS_FF | 5,195 | 5,195 |
| TRELLIS_DPR16X4 | 85 | 85 |

Whether the funnel path across the die is shorter can only be seen in a whole-design route.

## Assignment port and reader flags (a3088c3, a2fff4d, 9835161)

The release run of c81682b missed 90 MHz on most seeds of both builds by 0.1 to 1 ns, on two kinds of engine path with 9.4 to 10.4 ns of routing (`runs/release-c81682b.md`). The first ran from a slot reader's `active` and `discarding` flops through `idle`, the loop's `slot_busy` and `assign_ready`, the slice's `held_stays` and back into the loop's `assign_accept`, which enables the slice entries, the segment registers, `busy`, `start_pending` and `reader_start`. The readers sit beside their block RAMs over the die and the slice near the control unit, so each of its three or four hops was 20 to 47 tiles. The second stayed inside a reader: the FIFO's flush and valid flags and the segment flags formed `usable` (an AND of eight flops), which cleared the head in front of the five funnel steps into `bits`, fed `bits_left`, and took part in the reload test that cleared the 32 flops of the low word.

The changes:

- a3088c3. The loop keeps a register `free`, loaded with the next busy bits (accept and done beat applied) and the readers' `idle` of the same cycle, and accepts from `free[assign_slot]`. The slice decides `held_stays` from the same register through a one-hot copy of the held slot, so the two selects stay apart and each enable starts at registers one hop away. The reader keeps `open` (active, not discarding, last word not taken, not cut) and `occupied` (`!idle`) as registers of their own, clears the head by `open`, adds the head to `bits_left` by `open`, and forms the FIFO's `read_ready` with `open` in place of the word's presence.
- a2fff4d. The low word takes the head whenever it is empty or a consume leaves it, and `low_valid` masks it in the funnel, so its 32 flops lose the clear that waited for the reload test. At a3088c3 this clear was the worst path of the harness on every shipping seed (`low` sync reset, 2.68 ns logic and 4.8 to 5.8 ns routing).
- 9835161. The FIFO take and the low word's load test only the consume's carry past bit 32, not the low word's byte count. The two agree while the low word is not the segment's last, because every other word holds four bytes.

```
git archive 2f69509 | tar -x -C build/src-2f69509
cd build/src-2f69509
BUILD=build/ooc-2f69509 bash sim/engine/ooc_engine.sh
UPGRADE=1 BUILD=build/ooc-2f69509-up bash sim/engine/ooc_engine.sh
# and the same two from the working tree at a2fff4d and 9835161
```

Engine clock at 120 MHz, seeds 1 / 2 / 3, all runs made on the same day with the same tools:

| Build | 2f69509 (before) | a2fff4d | 9835161 (after) |
|---|---|---|---|
| shipping | 129.62 / 122.82 / 126.37 | 131.75 / 129.08 / 131.13 | 134.37 / 135.01 / 131.98 |
| upgrade | 130.09 / 128.02 / 128.80 | 127.65 / 129.70 / 126.87 | 125.02 / 130.43 / 129.32 |

Worst engine path of each seed (logic + routing):

| Build, seed | 2f69509 | 9835161 |
|---|---|---|
| shipping 1 | reader 0 FIFO `write_flush_seen` through `usable` and `bits_left` into the loop's `bits_left4`, 1.84 + 5.88 ns | loop `symbol5` into `extra_place6`, 2.56 + 4.88 ns |
| shipping 2 | reader offset adder through the consume logic into a register enable of reader 0, 2.39 + 5.75 ns | rings write arbiter `pick` into `grant_kind`, 2.02 + 5.39 ns |
| shipping 3 | reader consume into reader 3's FIFO read side, 2.39 + 5.52 ns | loop `symbol5` into `extra_place6`, 2.56 + 5.02 ns |
| upgrade 1 | loop `reader_consume_count` into reader 3's FIFO output register, 2.39 + 5.29 ns | loop `symbol5` into `extra_place6`, 2.56 + 5.44 ns |
| upgrade 2 | upgrade fold `map_profile_b` into `map_address_a`, 2.96 + 4.85 ns | upgrade fold `map_profile_b` into `map_address_a`, 2.91 + 4.76 ns |
| upgrade 3 | reader 0 flop through `bits_left` into the loop's `bits_left4`, 1.84 + 5.93 ns | alias word held in the tables into the loop's `both_limit5`, 1.84 + 5.90 ns |

At 9835161 no reader path and no path of the assignment port is the worst on any seed of either build. The worst paths are the loop's stage 5 (`symbol5` into the extra-bit places), the rings' write arbiter and the tables, none of which changed here. Seed 1 of the upgrade build lost 5.1 MHz against 2f69509 on the stage 5 path, which has the same 2.56 ns of logic as on shipping seed 1 and 0.56 ns more routing, so we take it for a placement difference. The shipping build gains 4.8 to 12.2 MHz on every seed.

At a2fff4d the worst path of the upgrade harness was, on all three seeds, a reader's consume through the low word's byte compare into its FIFO's read side (2.34 to 2.39 ns logic, 5.32 to 5.54 ns routing), which 9835161 shortens.

After packing, 9835161 has 7,139 TRELLIS_COMB and 5,232 TRELLIS_FF in the shipping build, against 7,061 and 5,202 at 2f69509. Synthesis gives 4,855 LUT4 and 592 CCU2C against 4,797 and 586. The 30 flip-flops are `open` and `occupied` in each reader, `free` and the slice's two one-hot slots.

The loop and the reader still meet the sampling stages of the loop (`bits_ready` in stage 2, `bits_left` and `last_in` in stage 3, `bits` in stage 4), so nothing changed on the loop's side. Both engine testbenches (15 runs) and the slot reader testbench (3 runs) give the same cycle, turn and bubble counts as 2f69509 on every run, and the rate runs give the same turns (`runs/engine-rate.md`). An intermediate state whose `idle` register reset to 1 changed the start-up value before the first reset, and with it the third slot reader run's counts, so the register holds `occupied` instead.

Not run or not shown here:

- The whole design was not placed and routed. The harness registers every engine port, so it cannot show the reader-to-port path across the die that the release run found, and whether the engine clock now closes at 90 MHz across the die is open.
- Only the worst path of each seed is reported, so the slack left on the reader paths at 9835161 is not known for the shipping build.
- No new testbench check covers the free register's one-cycle-old `idle`. The argument is in the engine part (Segment start and end), and engine testbench run 6, with 30% of the assignments addressed to a busy slot, gives the same cycle count as before.
