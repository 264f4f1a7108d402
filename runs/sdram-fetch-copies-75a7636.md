# SDRAM fetch word copies, layout `anchors` at 75a7636

With every block RAM pinned (layout `anchors`, `runs/placement-anchors-80d73e4.md`) the SDRAM clock missed on all three seeds, because one `fetch_word` register fed all 25 fetch FIFOs and the slot readers' FIFOs sit in four quarters of the die. We gave each group of FIFOs its own copy of the word and valid bits and reran the unit out of context, its testbenches and three whole-design seeds.

## Cause and fix

At 7b49cdf the same path limits the SDRAM clock on seed 1 of `anchors`:

```
Info:   clk-to-q  0.40  0.40 Source core.sdram.fetch_word_TRELLIS_FF_Q_21.Q
Info:    routing  10.70  11.10 Net core.control_write_data[22] (80,7) -> (31,22)
Info:      setup  0.13  11.22 Source core.engines[0].engine.readers[2].reader.fifo.memory.0.0.DIB4
ERROR: Max frequency for clock               '$glbnet$sdram_clock': 89.09 MHz (FAIL at 100.00 MHz)
```

The changes, one commit each:

- 8244c7e. The word and valid bits pass through two registers per group (engine 0 to 3 with six FIFOs each, and control's FIFO). A group's first word register loads only when a word for one of its readers arrives, so the five copies are distinct logic. The readers' landing delay grows from three to four cycles, which keeps a burst in flight until two cycles after its last word is written, as before.
- 3f16bdc. The readers' queue memory write enable leaves out `cancel`, and the ring's `intake_enable` is registered. On seed 3 out of context the critical path ran from `cancel` through `intake_enable` into the queue memory's WRE (7.08 ns). A write during a cancel is harmless, because the cancel empties every queue.
- 75a7636. The second valid register has no reset. In the whole-design run of 3f16bdc the SDRAM clock's worst path was the unit's reset net (8.19 ns of routing from the reset copy at (71,62) to the readers at (48,14)), and the copies beside the FIFOs were among its sinks. The register clears at the first edge of a reset, when each FIFO's write side is already in reset, and the first-cycle tests still see no fetch word from the second edge of an SDRAM reset on.

Yosys keeps the copies. In `make synth` of 75a7636, `core.sdram.fetch_word` and `core.sdram.write_word` are each 175 distinct flip-flop outputs (bit 35 of every word is constant zero), `core.slot_write_data` has 140 distinct bits (four engine groups of 35, shared by the six slots of a group) and `core.control_write_data` 35 more. The 25 `fetch_valid` flops and the 25 second valid flops, which take the names of the FIFOs' `push` nets, are all present. The out-of-context netlist gives the same counts. A `(* keep *)` on a variable did not stop `opt_merge` in a four-bit trial with `read_slang`, so the copies rely on their distinct load enables.

## Out of context

`SEED=N sim/sdram/ooc.sh`, seeds 1 to 3 side by side, sdram and bridge at 133.33 MHz, engine at 120 MHz.

| Seed | sdram, aae5e9b | sdram, 8244c7e | sdram, 3f16bdc | sdram, 75a7636 | bridge, 75a7636 | engine, 75a7636 |
|---|---|---|---|---|---|---|
| 1 | 143.68 | 143.95 | 151.61 | 147.36 | 228.10 | 212.86 |
| 2 | 135.37 | 150.31 | 144.03 | 145.60 | 224.27 | 214.82 |
| 3 | 139.90 | 141.24 | 152.74 | 142.29 | 207.86 | 213.27 |

Every clock passes on every seed, with at least 6.7% over the target on the sdram clock at 75a7636. The critical paths are now inside the ring: on seeds 1 and 2 from `gather_write_pointer` into the enable of the engine abort acknowledge, on seed 3 from the completion test into the enable of `allocate_pointer`, 4.7 to 5.1 ns of routing each.

Resources at 75a7636: 2,354 LUT4, 349 CCU2C, 65 TRELLIS_DPR16X4, 2,520 flip-flops and 4 DP16KD, against 2,343 LUT4 and 2,155 flip-flops at aae5e9b. The 365 extra flip-flops are the copies and the longer landing delay.

## Whole design

`make synth`, then `make pnr FLOORPLAN=anchors SEED=1` (static placer, router2, one core). For the baseline the same two commands ran in an export of 7b49cdf, the commit before these changes. The first column repeats seed 1 of the `anchors` record, whose netlist was that of ddee98e.

| Clock (MHz) | ddee98e | 7b49cdf | 3f16bdc | 75a7636 |
|---|---|---|---|---|
| bridge (100) | 103.23 | **83.72** | 102.90 | 102.99 |
| engine (90) | **81.61** | **81.14** | **81.02** | **89.05** |
| SDRAM (100) | **94.42** | **89.09** | 112.70 | 115.98 |
| link (150) | **132.43** | 154.87 | **147.82** | 160.75 |
| LUT4 sites | 43,333 | 43,677 | 43,660 | 43,730 |
| flip-flops | | 30,206 | 30,553 | 30,553 |

The SDRAM clock now passes with 1.38 ns of slack, and its worst path is inside the ring's event logic (1.48 ns logic, 7.15 ns routing). The bridge, engine and link clocks move by as much as 19 MHz between these runs, whose RTL differs only in the SDRAM unit, and their worst paths do not pass through the copies, so we read their changes as placement spread. The engine clock still misses, on a path between two slot readers of engine 1 (9.57 ns of routing).

Seeds 2 and 3 of 75a7636 ran afterwards with `make build/pnr/seed{2,3}/status FLOORPLAN=anchors`, side by side. The `anchors` record gives the ddee98e figures; 7b49cdf was not run on these seeds.

| Clock (MHz) | Seed 2 ddee98e | Seed 2 75a7636 | Seed 3 ddee98e | Seed 3 75a7636 |
|---|---|---|---|---|
| bridge (100) | 103.22 | 104.18 | **94.36** | 109.13 |
| engine (90) | **85.96** | **87.92** | **81.04** | **85.99** |
| SDRAM (100) | **93.57** | 103.94 | **94.93** | 114.08 |
| link (150) | **140.39** | 159.31 | **142.57** | 151.29 |

The SDRAM clock passes on all three seeds of 75a7636. Seed 2 has the least margin, 0.38 ns, on a path from `cancel` through the ring's event logic into the enable of an `event_data` register (1.84 ns logic, 7.79 ns routing). On seed 3 the worst path stays inside the ring's event logic. The `cancel` flop sits at (75,21), away from the ring at (49,12), because the 25 first valid copies also take it. Dropping `!cancel` from `fetch_valid` would free it, since the controller already drops read words from the next cycle on, but a fetch word could then reach a FIFO exactly three cycles after the first-cycle testbench sees the abort, the most that its check allows. It was not tried.

Worst routed arrival at the listed endpoints of each SDRAM-domain group, from the detailed net timings of `report.json` (clock-to-out included):

| Net | 7b49cdf | 3f16bdc | 75a7636 |
|---|---|---|---|
| controller `read_word` to the first copies | 2.10 (one register) | 5.68 | 6.28 |
| first copies to second copies | | 1.82 | 1.80 |
| word into the FIFOs' data inputs | 11.10 | 7.32 | 5.93 |
| FIFO `write_free` to the readers' `free_seen` | 4.57 | 3.88 | 4.41 |
| unit reset to its farthest LSR | 10.39 | 8.59 | 6.39 |

On seeds 2 and 3 of 75a7636 the word reaches the FIFOs by 5.86 and 7.93 ns and the unit reset its farthest LSR by 7.74 and 7.79 ns.

The placer puts each engine's first copy near its second one (engines 0 and 1 at y 26, engines 2 and 3 at y 59 to 65), so most of the distance falls on the first hop. The unit's reset copy lies far from the unit in all three seed-1 runs, at (70,40), (71,62) and (55,50). The readers' flops spread from y 2 to y 87 and take the reset net with them, so the reset net was long before the copies existed. Its gain at 75a7636 may partly be placement.

nextpnr reported no hold violation. `check_crossings` gives 1,375 endpoints in 368 groups and 0 problems, `check_skew` 0.0 ps over 16 pairs, and the bitstream packed. The pinned blocks all lie in their rectangles. The region check fails on the link region as in the `anchors` record, with 9 cells outside at 3f16bdc, 19, 23 and 25 on seeds 1 to 3 of 75a7636 and 16 at 7b49cdf, all engine-side ring cells in column 31. Seeds 2 and 3 give the same crossing and skew results, and were neither packed nor drawn. Each place and route took 10 to 13 minutes. The picture of 75a7636 is `runs/sdram-fetch-copies-75a7636.png`.

## Testbenches

| Check | Result |
|---|---|
| `make lint` | clean (both configurations) |
| `make -C sim/sdram run` | all tests pass; rate 115.5 MB/s writer, 224.9 MB/s readers, 85.1% of cycles carry data; 415 refreshes behind a granted burst, longest gap 1,537 cycles; least free space of a fetch FIFO in `slow_readers` 0 words; 8,956 landings checked by the end of `slow_readers` |
| `make -C sim/sdram planted run-latency2` | the three wrong controllers fail, CAS latency 2 passes (before the landing check was added) |
| first-cycle tests | 68 passed, 1 known failure (`rings_far_resets`) |
| short top-level tests | 11 of 11 pass, boot test passes |
| `make synth` | 43,730 LUT4 sites, 129 DP16KD; pin check 130 ports, 0 errors |
| `make sim-icarus` | pass: 332,598 checks, 0 with an unknown control output (the second valid copies start unknown until the first clock edge); the run makes no SDRAM read |

The unit testbench now fails any word sent to a fetch FIFO that is full and not flushing, and `slow_readers` lets the readers take a word only every 64 engine cycles, so every FIFO fills and the free counts alone hold bursts back. With readers that ask for a second burst at 32 free words instead of 64, `slow_readers` failed with `reader 19 word met a full fetch FIFO`.

That check did not catch a landing delay two cycles short (`LANDING_DELAY` 2 passed `slow_readers`, `basic` and `rate`), because an overstated free count matters only when a FIFO sits within a word or two of a burst threshold. The testbench therefore also checks every landing against the words that have reached the FIFO port, which fails a landing that comes before the readers' next free count includes its last word. With `LANDING_DELAY` 2, `basic` now fails at once (`reader 2 burst landed with word 1 not yet at its FIFO (0 there)`). A delay of 3 passes, so the chosen 4 keeps one cycle in hand, the margin that the unit had with one fetch register and a delay of 3.

## Planted first-cycle faults

`python3 sim/first_cycle/planted.py --only NAME` for the three SDRAM faults: `sdram_readers_not_cancelled` and `sdram_no_memory_abort` are caught in both of their runs. `sdram_send_in_engine_abort` is caught by `sdram` but not by `sdram_phase`, which passes with the fault (234 images, 0 failures), so the planted check fails. At 7b49cdf both runs fail on it. The miss is there from 8244c7e on, and also at 75a7636 with the cancel change taken back. The ring's send test is unchanged, so we take the cause to be the shifted timing of the phased run, in which no complete image is offered inside an engine abort any more. We did not trace it. Until the phased run has such a case again, the planted check of this fault fails.

## Not run

Seed 4 of the whole design, `make pnr-seeds`, 7b49cdf on seeds 2 and 3, and the full-length rate runs. The short top-level and first-cycle tests ran as the steps of `make sim-short`, with two or three tests at a time. The unit's `run-full` (four 8 MiB images) and the netlist smoke test were not run. The engine-domain path from the request FIFO's write side into control, which limited the engine clock in the `anchors` record, was not changed here.
