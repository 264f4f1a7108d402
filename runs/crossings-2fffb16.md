# Reset crossings: reset inside a flush and ready at the far reset

RTL of de99278 and its purge fix 2fffb16, checks and tests of 8efd99d (first-cycle tests as of b156b4c), on the base f8bfd4b. At b156b4c 10 of the 12 short top-level tests hung, and 2fffb16 fixes that (see the top-level section). Verilator 5.046, Yosys 0.69 with SymbiYosys and yices, nextpnr-ecp5 0.11.1 with the static placer.

## Cause and fix

Reset inside a flush (review row 40). The flush levels of `flush_handshake` and `dc_fifo` were set and cleared by the resets themselves. A write reset in the release raised `write_flush` again while the read side still showed the echo of the finished flush, and a read reset dropped the echo while the write side still looked at it. Either way the write side could take an echo of the earlier flush for the new one and clear a pointer that had moved, while the read side was using it. We now keep `write_flush`, `read_flush` and their helper flops as registers without reset, moved only at clock edges in four-phase order. A write reset sets `write_owed`, and the write side raises `write_flush` from it only once the echo has fallen. A read reset only raises `read_request`, and if it ends while the read side still sees `write_flush` that same flush serves it. The same change is made inline in `dc_fifo`, which also loses its own far-reset synchronizer and takes the read reset through `read_request` alone.

Ready at the far reset. `write_ready` of a `dc_fifo` was asynchronously reset by a synchronized copy of the read reset, and `source_ready` of a `handshake` was gated by one, so both fell between two near edges. `write_ready` is now a register that the far reset reaches only through `read_request` and the write side's next state, so it falls at a write edge, at most four write edges after the read reset asserts (the request reaches `read_request_sync.stage[0]` within one write period, and two more edges pass). Every word taken at those edges is dropped by the flush. In the handshake, a flop set asynchronously by the destination reset (`destination_reset_mark`) is followed by a `sync_bit`, so `source_ready` falls at a source edge, at most three source edges after the destination reset asserts. A destination reset now raises `acknowledge` only for a request that it sees, so a word taken in the window is either completed by the reset and lost, or delivered once after the release. The old `acknowledge`, set by the reset even without a request, could otherwise reach the source after its next request.

The first-cycle tests follow the new rule: a port may stay ready for four near edges of a far FIFO reset and three of a far handshake reset, the primitives' runs check that `write_ready` and `source_ready` change only at a near edge or as the near reset asserts, and a FIFO word taken in a read reset must never be read. The read window after a write reset is now one write period and three read periods, because `write_flush` rises at the first write edge of the reset. `run.sh` stops a run after 900 s and counts it as failed.

## Bounded checks

`make -C sim/crossing_proof check` at 8efd99d. `fifo_order` is new: a `dc_fifo` of two 4-bit words with a `sync_bit` model whose first stage may take each bit's value from one solver step before the edge, numbered words, and checks that a word read was written, is newer than the last one read and follows it unless the read side flushed, and that `read_level` never exceeds the memory and its two stages. `fifo_stream` allows no reset after the start and also checks `read_level` against the words written and not read.

| Task | Depth | f8bfd4b | 8efd99d | Time |
|---|---|---|---|---|
| `any_resets` (`flush_handshake`) | 80 | fails at step 32 (listed) | pass | 4 s |
| `resets_apart` | 80 | pass | pass | 5 s |
| `fifo_stream` | 40 | no task | pass | 4 s |
| `fifo_resets` | 44 | no task | pass | 7 s |

The depths of the FIFO tasks are set by the solver's time. At 50 steps and more, `fifo_resets` and `fifo_stream` ran for more than 10 minutes without ending, so they were stopped. The checks are bounded, and a fault that needs a longer sequence is not ruled out.

Planted faults, `make -C sim/crossing_proof planted` at 8efd99d:

| Fault | Task | Result |
|---|---|---|
| `flush_handshake` clears before the echo | `resets_apart` | caught, step 35 |
| `flush_handshake` ends the release before the echo falls | `resets_apart` | caught, step 28 |
| write reset raises `write_flush` in the release (row 40 before the fix) | `any_resets` | caught, step 35 |
| read reset drops the echo (row 40 before the fix) | `any_resets` | caught, step 35 |
| `dc_fifo` clears before the echo | `fifo_resets` | missed |
| `dc_fifo` ends the release before the echo falls | `fifo_resets` | caught, step 33 |
| `dc_fifo` write pointer crossed in binary | `fifo_stream` | caught, step 33 |

The `dc_fifo` clear before the echo is missed because the write side raises `write_flush` a write cycle before the early clear, and in the model a level arrives at most one step late, so the read side always sees the flush level before the backward pointer. A model in which a level may arrive up to one read period late caught the fault, but it also failed the fixed `dc_fifo` at step 33 and its cause was not found in the time of this round, so that model is not committed. The early clear in `dc_fifo` stays uncaught.

## First-cycle tests

`make -C sim/first_cycle run` at f7c550a (same RTL and tests as 8efd99d): 88 passed, 0 failed, 2 known failures (`rings_phases_strict` as before, and `reader_phase`). Longest flush in any run 200.0 ns, inside the checked bound of 14 write and 10 read periods.

| Run group | f8bfd4b rule | Result at f7c550a |
|---|---|---|
| `image`, `request`, `complete`, `fetch`, `*_events`, `acked` (20 runs) | ready low from the read reset's assertion | pass; `image` took 120 words in read resets, none read |
| `phases_*` FIFO sweeps (8 runs) | as above | pass; 205 to 685 words taken in read resets a run in the skew runs, none read |
| `release*`, `phases_release*` (7 runs) | source ready low from the destination reset's assertion | pass; 31 to 34 words taken in destination resets a run |
| `control*`, `sdram*`, `host*`, `reader*` | as above, per port | pass but `reader_phase` |

`reader_phase` fails once the tests take the new window. Its engine reset request lands in the same time step as the engine edge at which the testbench takes its armed first-cycle start, so the start is counted as a first-cycle start of a reader that the reset then clears. The check reports the segment unflushed and the run waits for its words until the time-out. The read side flushed from the reset's assertion to 133 ns after it, as specified. It is listed as a known failure because the cause is in the testbench's ordering, and the testbench was not changed.

Before the test changes, a first build of the change (with the destination reset read synchronously in `acknowledge`, since replaced) failed 63 of 90 runs besides the listed one on the old rule, ready high in the first edges of a far reset. The first build of the edge check failed every primitives run at time zero, which the `selected` and time terms now exclude.

Planted faults of the first-cycle tests are in the next section.

## Unit testbenches and timing

| Run | Result at de99278 or later |
|---|---|
| `make -C sim/common` | 5 FIFO and 2 handshake runs pass (longest flush 110.0 to 140.0 ns) |
| `make -C sim/engine_io` | 6 of 6 pass |
| `make -C sim/sdram run` | pass |
| `make -C sim/host run` | pass |

Out of context, static placer, one thread, `sim/*/ooc.sh` and `sim/engine/ooc_engine.sh`, the base from `git archive f8bfd4b`:

| Unit, clock (bar) | Seed | f8bfd4b | de99278 |
|---|---|---|---|
| SDRAM unit, `sdram_clock` (133.33) | 1 | 168.49 | 162.71 |
| | 2 | 166.44 | 166.56 |
| SDRAM unit, `bridge_clock` (133.33) | 1, 2 | 212.31, 198.33 | 215.05, 218.63 |
| SDRAM unit, `engine_clock` (120) | 1, 2 | 226.40, 205.47 | 215.70, 204.50 |
| host unit, `bridge_clock` (133.33) | 1, 2 | 163.72, 165.23 | 155.81, 161.03 |
| host unit, `sdram_clock` (133.33) | 1, 2 | 200.12, 192.31 | 192.83, 195.39 |
| host unit, `engine_clock` (120) | 1, 2 | 186.19, 176.99 | 198.65, 187.55 |
| host unit, `link_clock` (200) | 1, 2 | 347.71, 388.20 | 362.84, 330.58 |
| engine, `engine_clock` (120) | 1, 2 | 134.37, 135.01 | 136.13, 135.06 |
| engine, `sdram_clock` (133.33) | 1, 2 | 168.66, 177.56 | 176.49, 176.24 |
| engine, `link_clock` (200) | 1, 2 | 202.22, 208.25 | 209.12, 214.73 |

Every clock keeps its third of margin on both seeds. The SDRAM unit's seed 1 and the host's bridge clock lost 4 to 8 MHz on one seed each, and no critical path was compared, so the cause of that spread is not known. Seed 3 was not run.

The control testbench (`make -C sim/control test`) passes 98 of 98, `make -C sim/link test` passes every run and misses only its listed planted beat fault 4 as before, and `make -C sim/link_rings test` passes its runs. `make lint` passes both builds.

## First-cycle planted faults

`planted_phases.py --only NAME` and `planted.py --only NAME` at ccdf0ea and b156b4c, the new and changed faults only (the other faults of both scripts were not rerun):

| Fault | Runs | Result | First message |
|---|---|---|---|
| `fifo_ready_falls_with_read_reset` | 4 | caught, 4 of 4 | `write_ready changed between write edges` |
| `handshake_ready_falls_with_destination_reset` | 3 | caught, 3 of 3 | `source_ready changed between source edges` |
| `fifo_window_word_kept` | 4 | caught, 4 of 4 | `write_free` against the words held |
| `fifo_read_reset_keeps_words` | 4 | caught, 4 of 4 | `write_ready high 5 write edges into a read reset`, words out of order |
| `fifo_flush_keeps_words` | 4 | caught, 4 of 4 | words out of order |
| `handshake_reset_acknowledge_unasked` | 1 | caught by `phases_release`; `phases_release_fast_source` and `phases_release_fast_destination` pass with it | words out of order |
| `handshake_far_reset_short_hold` | 1 | caught | `source_ready high 3 source edges after the destination reset fell` |
| `fifo_read_reset_unseen` (text moved to the request) | 4 | caught, 4 of 4 | `write_ready high N write edges after a read reset, before the flush` |
| `handshake_destination_reset_unseen` | 2 | caught, 2 of 2 | |

A separate check that a word taken in a read reset is never read was written first and could not fire, because the read side's flush purges the marked words before any can come out. It was removed (b156b4c), and such a word fails as out of order.

## Top level

`make -C sim sim-short` at b156b4c (27 min): the short top-level tests pass 2 of 12 (`flash`, `resets`), boot passes, first-cycle 88 passed, 0 failed, 2 known failures. Ten tests hang: in `smoke` the host writes both images (341 words, 310 SDRAM writes), control reads 31 words of segment tables, and no slot is ever assigned, so no token leaves (`no progress for 2000000000 with work pending`). At 600 us every `dc_fifo` of the design, the engine 0 reader FIFO and the release handshake were at rest, with no flush level high and `write_ready` high, so the hang is not a flush that never ends. A build with the base `handshake.sv` and one with the base `dc_fifo.sv` both hung the same way, which left `flush_handshake` of the rings. There, a write side that left the release went straight into the next flush when `write_purge` was high. The rings take a flush as begun when `write_busy` rises and clear their purge request only then, so a purge request that waited for a flush already under way was never cleared, and each flush chained into the next. 2fffb16 lets only a reset or a read request chain, and a purge starts its flush from rest as before. With it the ring runs of the first-cycle tests pass (11 of 11 and the listed `rings_phases_strict`), as do `sim/engine_io` (6 of 6) and the crossing proof (4 of 4). The `flush_order` check holds `write_purge` low, so no check covers a purge. With 2fffb16 all 12 short top-level tests pass, run by `sim/top/run_tests.sh` on a top-level build of that RTL (`smoke` and `cases` alone, the other ten in one call), and a build with the base `flush_handshake.sv` and the rest of b156b4c also passes `smoke`, which confirms the cause. `make -C sim sim-short` as a whole was not run again at 2fffb16, so its boot test and the first-cycle runs other than the rings were last run at b156b4c, which differs from 2fffb16 in `flush_handshake.sv` alone.

The ring sweeps report up to 5 reads after an engine reset asserts (7 with the fast link clock), against the three to four of review row 34, because `write_flush` now rises at the first engine edge of the reset and no longer as the reset asserts. The reads stay inside the flush's first cycle, which the sweeps check, and `rings_phases_strict` was already a listed failure for these reads.

## Not run or open

- `make -C sim sim-short` in one piece, the boot test and the full first-cycle run were not repeated at 2fffb16. The OOC runs, the unit testbenches and the planted faults ran before 2fffb16, whose change touches only the purge path of `flush_handshake`, which no unit testbench but `engine_io`, `link_rings` and the ring runs use.
- A near-side reset still lowers ready as it asserts. An edge just after it can leave the FIFO's memory write and Gray step apart, or the handshake's `request` and `held_data`. Found by reasoning, not tested.
- The rings still clear `ring_room` and `frame_ready` with `write_far_reset` and `read_far_reset`, which assert between edges.
- No routed crossing check and no whole-design synthesis or place and route were run. `flow/check_crossings.py` and `flow/crossings.csv` were changed to the new cells (a5af747), and their rules check and Python tests pass (`--rules-only`, `tests/flow/test_timing_checks.py`, 14 passed), but no routed report was checked against them.
