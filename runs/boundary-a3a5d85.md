# Engine-domain boundary registers (a3a5d85)

The release run of a42a727 missed the 90 MHz engine clock on every seed (78.8 to 86.8 MHz), and its worst engine paths each had about 10 ns of routing: the parser's `data_offset` into `length_ok` (seed 1), the SDRAM unit's request FIFO pointers into the control unit's `port_owner` (seeds 2 and 3), and the funnel of a slot reader into `bits` (seed 4). The engine-domain units outside the link region spread over the die, so every path that crosses between them, or runs through many LUT levels inside one, collects routing.

This round moves the decisions on each side of a boundary onto local flops:

- The request port of the control unit is one output register for a control read or an assignment with its read request. It loads only while empty and only from local flops, the far readies only empty it, and the scheduler books an assignment from `issue_fire`, a flop set a cycle after the move. Each valid is still gated by the other side's ready, so the two beats move together, as the unit testbench requires with its random stalls.
- Status events and releases leave through two-entry slices, and `slot_busy` enters through a register.
- The engine reset, `enable`, the scheduler's `discard` and the abort flag have one copy per block inside the control unit.
- The parser's range check is one compare of two registers prepared a cycle ahead, at no cost in cycles.
- The slot reader clears its head word with `taken_last` alone, so the FIFO's flush flags no longer run through the funnel.

The control and engine parts of the specification describe each change (control part, Boundary registers; engine part, Reader and ring timing). The branch head carries the RTL of a3a5d85: a later change that registered the builder's `start_ready` (2dcae47) was reverted (below).

## Synthesis

`make build/synth/diskos.json check-pins` on exports of the commits, same tools and day:

| Resource | 7b49cdf | a3a5d85 | 2dcae47 (reverted) |
|---|---|---|---|
| LUT4 | 31,473 | 31,260 | 31,307 |
| carry LUT4 | 8,556 | 8,562 | 8,584 |
| distributed RAM LUT4 | 3,648 | 3,648 | 3,648 |
| all LUT4 sites | 43,677 | 43,470 | 43,539 |
| FF | 30,206 | 30,522 | 30,523 |
| DP16KD | 129 | 129 | 129 |

The round takes 207 LUT4 sites fewer and 316 flip-flops more. `check_pins` passes on 130 ports. In the netlist the four `flag_copy` and four control `reset_copy` instances are kept apart, and the three clear copies are separate flops beside `aborting`. At 9a18fcf, before the copies moved into kept blocks and instances, Yosys had merged each group of copies into one flop (43,595 sites).

## Whole design

`make build/pnr/seed<n>/status` (static placer, `link-reset` region, router2, one core) on the synthesized netlists of exports of the commits, then `flow/timing_report.py`, `flow/check_crossings.py` and `flow/floorplan.py` as `make pnr` runs them. Achieved MHz:

| Commit | Seed | Engine (90) | Link (150) | SDRAM (100) | Bridge (100) | Worst engine path |
|---|---|---|---|---|---|---|
| 7b49cdf (before) | 1 | 92.69 | 150.90 | 116.85 | 112.47 | engine 2, between two slot readers' consume logic, 1.65 ns logic, 9.13 ns routing |
| 7b49cdf (before) | 2 | 90.16 | 151.15 | 110.84 | 104.57 | engine 3, slot reader 3's consume logic, 1.48 / 9.62 ns |
| 9a18fcf | 1 | 93.76 | 156.42 | 119.80 | 106.89 | not kept |
| a3a5d85 | 1 | 92.03 | 151.35 | 102.98 | 105.73 | not kept |
| 2dcae47 (reverted) | 1 | **74.54** | 161.66 | 115.41 | **99.89** | scheduler pick: `bank_tag` through the age compare and bank choice into the issue registers, 1.65 / 11.76 ns |
| 2dcae47 (reverted) | 2 | **88.75** | 155.71 | 106.93 | 105.16 | engine 0, loop `renorm` into the count row LUT memory, 1.29 / 9.97 ns |

The head of main before this round (7b49cdf) already closes every clock on seeds 1 and 2, which no release run has shown, so the paths that the release run named are no longer its worst. On seed 1 the round's RTL at 9a18fcf and a3a5d85 closes every clock too, within 1 MHz of 7b49cdf on the engine clock, so these runs show no gain and no loss from it. Seed 2 of a3a5d85 and seeds 3 and 4 of every commit were not routed.

2dcae47 registered the builder's `start_ready` to fix the control unit's out-of-context miss on seed 1 (below). On the whole design it fell to 74.54 MHz on seed 1, on a path from a `bank_tag` flop, whose enable that change fed, with 5.36 ns of routing on its first net alone:

```
Info:   clk-to-q  0.40  0.40 Source core.control.scheduler.bank_tag[2]_TRELLIS_FF_Q_5.Q
Info:    routing  5.36  5.75 Net core.control.scheduler.bank_state[2]_..._D[2]
Info:                          Sink core.control.scheduler.pick_tag_LUT4_D_Z_TRELLIS_FF_DI.DI
Info: 1.65 ns logic, 11.76 ns routing
ERROR: Max frequency for clock              '$glbnet$engine_clock': 74.54 MHz (FAIL at 90.00 MHz)
```

One seed cannot separate the change from the placement's chance, but the change was made only for the out-of-context bar, so it was reverted (8c32217). Every route passes the crossing check (1,375 endpoints in 368 groups) and fails the link region check with 6 to 15 cells outside, as before.

## Units alone

| Unit | Before | After | Record |
|---|---|---|---|
| control, engine clock at 120 MHz | 125.03, 128.72, 128.37 MHz (7b49cdf) | a3a5d85: **119.36**, 126.81, 124.89 MHz | `runs/control-ooc.md`, run 24 |
| control, link clock at 200 MHz | 216.36, 211.60, 218.29 MHz | a3a5d85: 211.77, 240.96, 208.68 MHz | `runs/control-ooc.md`, run 24 |
| engine, engine clock at 120 MHz | 121.37, 124.10, 128.49 MHz (7b49cdf) | 120.95, 122.28, 132.35 MHz (5915167) | `runs/engine-ooc.md`, slot reader head clearing |

The engine RTL has not changed since 5915167. The control unit misses 120 MHz on seed 1 by 0.05 ns (0.5%), on the builder's state into the scheduler's bank state, a path that this round did not change and that 7b49cdf also has as its worst on seed 2 (from `build_valid`).

## Tests

| Check | Result | Commit |
|---|---|---|
| `make lint` (both builds) | clean | 8c32217 |
| `make -C sim/control test` | 98 of 98, and `tb_skid_buffer` passes | 8c32217 |
| slice test on a copy with the spare entry dropped | fails as required: `FAIL 600215: beat 2 received as 3` | 8c32217 |
| `make -C sim/engine test` | `engine_tb` 8 of 8, `engine_loop_tb` 7 of 7 | 5915167 |
| `make test` | 422 passed | 457f783 |
| `make sim-short` | 11 of 11 top-level tests; boot test passes; first-cycle 68 passed, 1 known failure (`rings_far_resets`, listed before this round) | 8c32217 |
| `make sim-short-upgrade` | 3 of 3 | 2dcae47 |
| `make mutants` | 6 of 6 planted faults caught, M02 kept as equivalent; M06 followed its line to `control_parser.sv:245` | 3f7a847 |

`engine_tb` failed on all eight runs at 7b49cdf, with tokens outside a segment from cycle 3,305 on, because its ring reader still took an entry one cycle after its read and stopped a frame at an end entry, while the rings give an entry three cycles after its read and expect whole frames. It now reads the rings as the framer does (engine part, Verification). The same testbench passes on the reader of 7b49cdf as well.

With both readies high an assignment now takes eight cycles instead of seven: the control testbench gives the first 24 assignments in 184 cycles, against 161 in the control part's table before this round.

## Not run or not met

- The control unit alone misses 120 MHz on seed 1 (119.36 MHz at a3a5d85).
- Whole-design routes cover seed 1 of a3a5d85 only. Out of context, the unit's ports are not timed against the far units, so those runs cannot show the request port's paths across the die.
- The engine alone keeps only 0.8% over 120 MHz on seed 1.
- `make sim-short-upgrade` and `make mutants` ran on 2dcae47 and 3f7a847, whose RTL differs from the head only by the reverted builder change.

## Not merged

The boundary round was merged into main beside the link acknowledgement and ring purge round (2bd7265) as 072051f and taken out again before any run of the whole design. With both rounds, the control testbench failed 1 of 98 runs: `overrun`, seed 2, `ERROR 1 at cycle 4809: 9 images in the list`. The scheduler frees a list entry when the new release slice takes the release, while the testbench counts the image until the release leaves the control unit, so a release held in the slice under back-pressure shows as a ninth listed image. The failure was not traced further. The round's whole-design result on seed 1 (92.03 MHz at a3a5d85 against 92.69 MHz before it) showed no gain to weigh against it, so main keeps only the slot reader change and the engine testbench repair of 5915167.
