# Link core with the rings' link sides, out of context

On the whole design the link clock reached only 96 to 114 MHz against 150, and its failing endpoints sat between the framer and the rings' read side: the rings' `read_pointer` and `read_gray`, the link's `meta_write_data` and the framer's `take_tokens`. The framer's read enable was formed from its entry register through the entry's kind and ran straight into every ring's pointer enables, and each ring's flush level ran into the framer's ring choice. The rings sit beside their engines, so each of these paths crossed the die with logic on both ends.

We made every framer-to-ring and ring-to-framer signal leave and arrive at a flip-flop, and measured the link clock on `link_core` together with the four engines' `output_rings`, which is where those paths live.

```
SEED=<n> sim/link_rings/ooc.sh build/ooc-<commit>-s<n>
```

The script synthesizes `link_rings_ooc` (`sim/link_rings/link_rings_ooc.sv`: `link_core` and four `output_rings`, their engine-side ports brought out) with `read_slang` and `synth_ecp5 -nowidelut`, and places and routes it with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static`. The link clock is constrained at 200 MHz and the engine clock at 120 MHz, each a third above its running clock. The three seeds of each commit ran side by side.

## Cause and fix

The framer read a ring one entry a cycle and decided on each read from the kind of the entry read two cycles before, because it had to stop after a segment's end entry. Registering the enable on both sides and the data at the block RAM and the framer puts four cycles between a read and its entry's kind, and the framer would then read up to three entries of the next segment. So the frame cut moved to the rings' write side, which knows each entry's kind as it writes it. Each ring keeps the length of every finished frame in a small distributed RAM and sends the count of finished frames across as a Gray code, and `ring_level` now gives the length of the oldest frame. The framer reads exactly that many entries from a register and takes the entries four cycles later, while it already reads the next frame. The ring registers the read enable and slot, reads through the DP16KD output register (four DP16KD in the 1024x18 mode per engine), and registers every status output. The framer registers every ring input.

Each stale case of the ring status is handled as the specification's ring interface section lists: a ring read by the framer stays out of the choice for six cycles after its last read, the framer takes no build for an engine whose rings flush, and a ring drops the rest of a read run that meets a flush, which the framer sees on bit 67 of the entry and answers by dropping the build.

## Results

| Commit | Change | Seed 1 | Seed 2 | Seed 3 | Limiting path |
|---|---|---|---|---|---|
| 940665d | unregistered ring interface | 131.04 | 106.59 | 106.81 | framer entry register through the read enable into a ring's `read_gray` or `read_pointer` enable, 7.6 to 9.4 ns, 5.6 to 7.4 ns of it routing |
| 81c9148 | registered ring interface, frame cut on the write side | 143.04 | 136.89 | 159.21 | framer SELECT control (eight LUTs); a ring's flush clear into its frame count enable, 7.30 ns with 6.19 ns routing |
| 32ecf15 | SELECT's flush and settling test registered, abort check a cycle later, flush clear copied per ring | 149.25 | 139.63 | 152.58 | one `read_slot` register for all four engines into a ring's frame count enable, 6.70 ns; the choice's index compared with the settling ring, 7.16 ns (eight LUTs) |
| 89462db | `read_slot` per engine, SELECT's block test on the one-hot choice | 132.22 | 139.49 | 150.56 | a ring's slot through the frame length compare into its frame count enables, 7.56 and 7.17 ns, the ring spread over 36 columns; framer entry kind into the build enables, 6.64 ns |
| c1dc34b | the end of a frame registered before the frame count; settling of every ring read in the last six cycles | failed | failed | failed | synthesis: `read_slang` refused a wire declared after its use |
| 302b248 | the same, elaborating | 168.86 | 147.99 | 173.82 | framer choice into SELECT's block test, 5.92 ns (seven LUTs); framer entry arrival into the build enables, 6.76 ns, 5.46 ns of it routing; a ring's slot into its frame end register, 5.75 ns |
| a1b49b9 | frame end flags in registers at the ring; SELECT's block mask a register | 164.88 | 161.60 | 173.34 | framer entry kind into the build enables, 6.07 ns; sender word kind through the framer's slot test, 6.19 ns; a ring's frame count compare into its status registers, 5.77 ns |
| a348f6e | reads ignored and `frame_ready` low two cycles after a flush | 156.84 | 146.93 | 173.46 | a ring's slot into its block RAM address, 6.38 ns with 5.45 ns of routing (the ring placed over 62 columns); framer entry kind into the build enables, 6.81 ns; a ring's flush level into its read pointer enables, 5.76 ns |
| 9725694 | entry kinds decoded in the framer's input registers | 158.45 | 167.28 | 163.88 | link state through the framer's abort choice (carry chain) into a build enable, 6.31 ns; framer choice into the frame length mux, 5.98 ns; a ring's slot into its read pointer enables, 6.10 ns, the ring placed over 34 rows |

The engine clock, at 120 MHz, reached 130.9, 135.7 and 132.8 MHz at 940665d, 123.8, 128.5 and 127.0 MHz at 81c9148 and 139.9, 137.1 and 118.9 MHz at 302b248. The miss on seed 3 at 302b248 is on the rings' write side, which this work changed only by the frame cut.

At 940665d the worst path on each seed ran from the framer's entry register into a ring's pointer enables:

```
Info:   clk-to-q  0.40  0.40 Source link.framer.r_start_..._TRELLIS_FF_Q_2.Q
Info:      setup  0.00  9.38 Source engines[0].rings.read_gray[1]_TRELLIS_FF_Q.CE
Info: 2.02 ns logic, 7.37 ns routing
```

From 81c9148 on, no path between the framer and a ring is among the worst; each limiting path lies inside the framer, the sender or one ring. At a1b49b9 the worst path of seed 1 is the framer's entry kind into the build enables, the path that limited the link alone before this work:

```
Info:   clk-to-q  0.40  0.40 Source link.framer.r_dropped_..._TRELLIS_FF_Q.Q
Info:    routing  1.61  6.07 Net link.framer.take_start_LUT4_D_Z (53,38) -> (77,35)
Info:      setup  0.00  6.07 Source link.framer.take_start_LUT4_D_Z_TRELLIS_FF_CE_1.CE
Info: 1.12 ns logic, 4.95 ns routing
```

At 81c9148 Seeds 1 and 3 end in the framer's own SELECT control and seed 2 in a ring's flush clear, which reached every read pointer bit of its six rings:

```
Info:   clk-to-q  0.40  0.40 Source engines[3].rings.flush.read_clear_TRELLIS_FF_Q.Q
Info:      setup  0.00  7.30 Source engines[3].rings.frames_read[1]_TRELLIS_FF_Q_6.CE
Info: 1.12 ns logic, 6.19 ns routing
```

At 32ecf15 seed 1 showed a path from one engine's `request_slot` through another engine's ring. The framer wrote the same slot to all four `read_slot` outputs, so synthesis merged the four registers into one, and the rings' own `request_slot` registers after them, and one register then drove the slot logic of all four engines across the die. The framer now writes `read_slot` only for the engine it reads, which keeps the four apart. The settling test compared the choice's index with the settling ring's after the index encoder; it now tests the one-hot choice against a mask.

Utilization (nextpnr, seed 1):

| Commit | TRELLIS_FF | TRELLIS_COMB | TRELLIS_RAMW | DP16KD |
|---|---|---|---|---|
| 940665d | 6,128 | 10,482 | 167 | 10 |
| 81c9148 | 5,886 | 10,642 | 263 | 18 |
| a1b49b9 | 6,077 | 10,884 | 263 | 18 |
| a348f6e | 6,081 | 10,957 | 263 | 18 |
| 9725694 | 6,085 | 10,914 | 263 | 18 |

The rings now use four DP16KD each instead of two, because the 36-bit mode's low half leaves through port A's output, which would be clocked by the engine clock. Synthesis of one `output_rings` (`synth_ecp5 -nowidelut`) gives 989 LUT4, 146 CCU2C, 872 flip-flops, 53 TRELLIS_DPR16X4 and 4 DP16KD at 81c9148, and 986, 144, 877, 53 and 4 at c1dc34b, against 940, 174, 992, 29 and 2 in the engine I/O notes before the change.

## Rates

`make -C sim/link_rings test`, with the rate of the sparse runs against the unregistered interface (figures of the specification's ring testbench section at c316528):

| Run | Before | 81c9148 | c1dc34b | Line busy at c1dc34b |
|---|---|---|---|---|
| sparse-rate (256 and 168 tokens in turn) | 364.1 | 377.3 | 371.0 | 96.8% |
| sparse-256 | 368.4 | 376.5 | 376.6 | 98.1% |
| sparse-168 | 357.6 | 376.4 | 346.2 | 90.7% |
| engine-rate | 361.3 | 361.8 | 361.8 | 92.0% |
| link-rate | 390.2 | 388.0 | 388.6 | 98.9% |

Figures are million tokens a second at 150 MHz. At c1dc34b the framer keeps every ring read in the last six cycles out of the choice. Up to 89462db it kept out only the ring taken last, for five cycles, and a short build of another ring in between cleared that, so a ring could be taken again on its old frame length. The link testbench's ring model found it (a read of an empty ring after a one-entry build) once its status came a cycle later to match the ring's new frame end register. The ring testbench had passed on it, so the rates of 81c9148 rest on a framer that could read a ring on a stale length. The 168-token run lost 30 million tokens a second with the fix. Its framer found no free replay slot in 3,205 cycles (682 before the registered interface), as the empty last frames of rings in step come close together and fill the window.

Every one of the 20 runs passes at c1dc34b, among them two on the DP16KD cell model whose frames equal the behavioral run's, the basic run's 849 frames match the Python model bit for bit, and the planted faults are caught: a changed token, `ring_level` tied to its maximum, one entry skipped by a ring's read pointer ("ring 3 read at 57, entry 58 is next"), the framer's settling mask forced to zero ("read of empty ring 3"), a pick's frame length forced to zero ("framer took a build of no entries", added at the end and run on 9725694), and a last frame a payload word too long or too short. `make -C sim/link test` passes its twelve runs and three on the DP16KD cell model with its planted faults caught, and the `output_rings` unit testbench passes its three clock pairs with its framer model changed to read whole frames.

## Top level

`make -C sim sim-short` at a1b49b9: smoke, cases, flash, host_protocol, slots_busy and ring_full pass, `resets` is its listed known failure, and `link_errors`, listed as a known failure, passed, so it left the list. The first-cycle tests gave 60 passes and 7 failures: `sdram` and `sdram_fast_engine`, whose files this work does not touch (not run on the branch before this work), and the five ring runs, whose reader still had the unregistered timing.

`make -C sim sim-short` again at 84fd12b (the RTL of a348f6e): the seven top-level tests pass (`link_errors` among them), `resets` is its known failure, and the first-cycle tests pass but for `sdram` and `sdram_fast_engine` again, where the SDRAM model reports a command with CKE low (`sdram_model: cycle 24977: command 0010 with cke low or on the power-down exit edge`), and `host_prompt_start`, a listed known failure. sim-short was not run at 9725694, whose change is inside the framer and passes both link testbenches with the same rates.

With the reader changed (7770600) `rings_fast_link` passed and the other four left 3 to 5 segments of about 1,000 "never read whole" in the final drain. A trace of one of them showed every entry of the segment read in order; the drain had stopped early. It polled the rings every ten engine cycles and took them as idle when no slot was open, no ring showed a level and no segment was being read. A ring now shows a frame only after its end entry has crossed, some cycles after the end mark, and a poll in that window ended the drain. The drain now needs three idle polls in a row, and all five ring runs pass. The rings also keep `frame_ready` low for the two cycles after a flush in which they ignore reads, which gives the frame count, cleared in several bits at once by the flush, time to settle.

## Not done or not met

- 200 MHz out of context is not met on any seed (158.5, 167.3 and 163.9 MHz at 9725694). The link meets its running 150 MHz on all three seeds of 9725694 with 0.4 to 0.7 ns to spare. Seed 2 of a348f6e missed it (146.9 MHz) on the framer's entry handling, which 9725694 starts from flops; the engine clock of seed 1 of a348f6e reached 119.5 MHz against 120, and 120.8 to 131.9 MHz at 9725694. The whole-design route was not run, so the effect on the 96 to 114 MHz of the whole design is not known.
- The engine clock of this wrapper missed 120 MHz on seed 3 of 302b248 (118.9 MHz), on the rings' write-side grant after a flush, which this work did not change; it reached 128.5 to 131.3 MHz at a1b49b9.
- Hold time is not analysed out of context.
- `link-rate` lost 0.4% (390.2 to 388.6 million tokens a second) and `sparse-168` 3% (357.6 to 346.2); neither was looked into further than the slot count above. Both stay above 340 million.
- The settling fault of 89462db and before was not caught by the ring testbench's own runs, only by the planted fault that removes settling entirely and by the link testbench's model.

## Ring testbench runs at c1dc34b

Segments finished and tokens a link cycle of every run of `make -C sim/link_rings test`, the rate taken from the first frame to the last. These figures stood in the link section of the interface specification.

```
===================== ============================================================== ======================= ===================
Run                   Settings                                                       Segments finished       Tokens a link cycle
===================== ============================================================== ======================= ===================
``basic``             four engines, 12 segments a slot                               288                     1.435
``one-engine``        one engine, 40 segments a slot                                 240                     0.434
``slow-receiver``     receiver frees a frame buffer in 2% of cycles                  144                     0.992
``credit-pauses``     700-cycle credit pauses every 2,500 cycles, message jitter     288                     1.493
``line-errors``       300 word errors a million, 100 damaged messages a thousand     288                     1.220
``engine-stalls``     stalls of up to 300 turns, pauses up to 400 turns, 40% bubbles 288                     0.153
``other-clocks``      periods of 11.7391 ns and 6.50117 ns                           288                     1.403
``engine-rate``       every slot at full rate, 2,000-token segments                  96                      2.412
``link-rate``         engines at 200 MHz, 2,016-token segments                       96                      2.590
``sparse-rate``       engines at 200 MHz, 256- and 168-token segments in turn        384                     2.473
``sparse-256``        engines at 200 MHz, 256-token segments                         384                     2.511
``sparse-168``        engines at 200 MHz, 168-token segments                         384                     2.308
``sparse-engines``    engines near 90 MHz, 256- and 168-token segments in turn       384                     2.385
``engine-reset``      engine-domain reset of 100 link cycles at cycle 6,000          265, 13 aborted, 10 cut 1.260
``engine-reset-slow`` 40 cycles at cycle 9,000, slow receiver                        258, 17 aborted, 13 cut 1.263
``link-reset``        link-domain reset of 100 link cycles at cycle 6,000            266, 22 cut             1.299
``link-reset-errors`` the same at cycle 12,000, word errors, message jitter          265, 23 cut             1.550
``everything``        slow receiver, credit pauses, word errors, stalls              384                     0.546
===================== ============================================================== ======================= ===================
```

The link unit testbench counted 599 cycles of credit message against frame start and slot stall in the slow-receiver run and 53 in the slot-reuse run at f91de61.

The rates of the ring testbench runs at c1dc34b, as the interface specification gave them: in `engine-rate` the four engines decode one token a cycle each, 360 million tokens a second, and the link carries it at 2.412 tokens a link cycle (361.8 million a second) with the line 92% busy. In `link-rate` the engines outrun the link, the line is busy in 99% of cycles and the link carries 24 full frames and one two-word last frame of each segment, 2.590 tokens a cycle (388.6 million). The sparse runs give each of the 24 slots 16 segments back to back at full rate, so the link sets the pace. They carry 371.0 (mixed), 376.6 (256 tokens) and 346.2 (168 tokens) million tokens a second, at 96.8%, 98.1% and 90.7% of the line. With the engines near 90 MHz the mixed run carries 357.8 million, about what the engines make after the start and end marks. The basic run's 849 frames of 288 segments match the Python model bit for bit.

## Link-clock round after release 1.0

The whole-design runs of a42a727 named four link causes: a ring's flush level into its read pointer enables, the sender's frame kind into the framer, the single link reset flop, and the framer's build control. Each row below is `SEED=<n> sim/link_rings/ooc.sh build/lr-<commit>-s<n>`, three seeds side by side.

| Commit | Change | Seed 1 | Seed 2 | Seed 3 | Limiting path |
|---|---|---|---|---|---|
| ddee98e | start (RTL of 9725694) | 158.45 | 167.28 | 163.88 | framer `in_flight` through take into `read_enable`; choice into the frame length; a ring's slot through `read_go` into its pointer enables |
| working tree | rings: read permission a register formed a cycle ahead, one-hot ring requests, per-ring frame end; link reset copies; `sending` registered in the framer; pick loaded without take | 170.62 | 167.79 | not run | `in_flight` through take into the settling registers, 4 LUTs, 4.8 ns routing |
| 826d1e5 | settling and block without take; frame length per engine | 164.45 | 170.42 | 170.71 | pick block, seven LUTs; state decode before the choice's carry chain; build flags through publish into the slot tests |
| 34f2254 | read and select flags; aborts in settling; per-engine pick block; slot tests from the states | 174.34 | 166.20 | 144.65 | sender message decision into `start_ready`, seven LUTs; `ring` into the context RAM (2.9 ns routing) and index adder; entry arrival through `take_start` into build enables, 2.1 ns route |
| 212b95e | accepting and entries-zero flags; sender start gate from flags; reset copies kept apart | not run | not run | not run | runs were stopped |

No path between the framer and a ring remains among the worst at 34f2254, and the rings' pointer enables no longer appear. The read permission misses only the first cycle of a flush, whose read still finds the ring whole (link notes, ring interface).

In every out-of-context netlist up to 34f2254 the reset copies were merged into one flop, because `read_slang` drops the `keep_hierarchy` attribute of `reset_copy` and synthesis then flattens and merges them. The whole design is read with `--keep-hierarchy`, where they stay apart. The scripts now set the attribute (212b95e), which had not been placed when this round ended.

Checks at 212b95e: `make lint`, `make -C sim/link test` and `make -C sim/link_rings test` pass, every run and planted fault as before, and the ring testbench rates are within 1 million tokens a second of 9725694 (sparse-168 345.5). The planted settling fault is now caught first by the zero-length take check. Not run in this round: `make sim-short`, `make test`, the first-cycle tests (whose ring budget the extra cycle of the link reset copy may tighten), the `output_rings` unit testbench in `sim/engine_io`, and `link_core` alone out of context. 200 MHz is not met on any seed.

## Acknowledgement identity, number fence and ring purge

The first placed runs of 212b95e's link RTL (at 7b49cdf) and the runs of 55867f5, which adds the rings' purge and far-reset refusal, the 21-bit beat and the fence logic, use the same script. Details and paths are in `runs/link-acks-55867f5.md`.

| Commit | Change | Seed 1 | Seed 2 | Seed 3 | Seeds 4 and 5 | Limiting path |
|---|---|---|---|---|---|---|
| 7b49cdf | RTL of 212b95e | 179.28 | 168.78 | 150.69 | 163.59, 152.72 | framer abort choice into its state; ring register into the index adder; a ring's slot into its frame length |
| 55867f5 | ring purge and far-reset refusal, segment index in the beat, number fence | 169.95 | 156.03 | 162.58 | 167.22, 168.92 | framer abort choice into its state and build enables; a ring's flush clear through `read_busy` into its status registers |

The mean over five seeds moves from 163.01 to 164.94 MHz. 200 MHz is still not met on any seed, and the engine clock of the wrapper stays above 120 MHz on all ten runs (125.20 to 139.10 MHz).
