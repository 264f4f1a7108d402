# Beat port and sender word mux from registers

In the release run at c81682b the worst routed link paths of both images were the beat port and the sender's word mux. `ack_seq` in the sender, or `beat_seq`, went through `beat_seq != ack_seq` and the distributed beat memory read at `beat_seq` into the enables of `beat_seq` and the `acked_*` registers, 7.2 to 8.4 ns with 5.7 to 7.1 ns of routing, because the sender, the beat memory and the port sit apart along the left edge. The number fence compared `beat_seq` with `fence_seq` in the same cycle as its state update. In the sender, the word's role, the header, tail and sync words and the 14-way gearbox insert were all formed in stage C, 6.6 to 6.9 ns with 5.5 to 6.0 ns of routing.

## Fix

- `ack_seq` is copied into `ack_copy` beside the port. The test `beat_seq != ack_copy` and the beat memory entry of slot `beat_seq` are registered every cycle, and the port acts only on these flops, `acked_ready` and its own state. After `beat_seq` moves it waits a cycle (`beat_fresh`), so it passes a frame every two cycles and a beat every three. The fence registers its `beat_seq == fence_seq` test and keeps `FENCE_ANSWER` as a flag.
- At e852bd7 the fence also registers its test that the builds and aborts counted at the drain are clear, because that 24-bit test and the state decode made `fence_state` five LUT levels deep at c3c1601.
- The sender forms every word other than a payload word, with its framing code, in stage X. The gearbox fill is followed in stage X as a one-hot 8-bit step and an odd 4-bit step. The odd step is applied to the entry as it is registered behind the block RAM (one LUT), and stage C ORs seven terms into each gearbox bit.

A stale test can only delay a beat, because `ack_seq` only moves forward and a link reset clears `ack_seq`, `ack_copy` and `beat_seq` together. The sender and the beat port take `reset_copy` instances of the same `link_reset`, which assert with it and release in one cycle, as the specification's reset plan and the link's Resets section give them. The argument is in the interface specification (Link, Acknowledged segments). The Murphi models were not run again, because the change alters when a beat or the fence answer leaves, not what the port can do or in which order. `link_pipeline` does not model `beat_seq`, and `link_images` has no time.

## LUT levels

LUT levels in front of the flops (data or clock enable) in the synthesized `link_core`, counted from the JSON netlist of `sim/link/ooc.sh` by a short script that is not part of the repository (a carry chain counts as one level, a distributed RAM read as one):

| Registers | 2f69509 | c3c1601 | e852bd7 |
|---|---|---|---|
| beat port (`beat_seq`, `acked_*`) | 4, through the beat memory read and the `ack_seq` compare | 4 from local flops only (no distributed RAM, no sender flop other than `ack_copy`'s own input) | 4 |
| number fence | 4 | 5, the abort test and state decode; the `beat_seq` compare is a flop | 4 |
| sender word (`d_word`) | 4 | 2 | 2 |
| gearbox | 5 | 3 (4 on 3 of 112 bits) | 3 |
| stage X words (`c_fixed`) | (in stage C) | 4 on 6 bits, 2 to 3 on the rest | 4 |

abc's mapping moves by a level between runs of nearly the same logic, so single bits of one level more or less are not significant.

The beat port's cone held 49 distributed RAM cells before and none after.

## Out-of-context timing

These runs are of c3c1601. The fence change of e852bd7 was not timed out of context.

`SEED=<n> sim/link/ooc.sh`, 200 MHz target, nextpnr on one thread. Seeds 1 and 2 ran side by side for each commit, and seed 3 of both commits side by side later:

| Seed | 2f69509 MHz | c3c1601 MHz | Critical path after |
|---|---|---|---|
| 1 | 204.67 | 188.32 | framer `state` through `reading` into the ring choice carry chain, 5.31 ns (2.30 logic, 3.01 routing) |
| 2 | 202.31 | 196.97 | the same path, 5.08 ns (2.32 logic, 2.75 routing) |
| 3 | 200.36 | 189.90 | the same path, 5.27 ns (2.30 logic, 2.96 routing) |

```
Info: Max frequency for clock 'link_clock': 204.67 MHz (PASS at 200.00 MHz)     2f69509 seed 1
ERROR: Max frequency for clock 'link_clock': 188.32 MHz (FAIL at 200.00 MHz)    c3c1601 seed 1
```

Before, the worst paths were the framer's abort choice (seed 1, 4.89 ns) and its ring choice (seeds 2 and 3, 4.94 and 4.99 ns). After, every seed ends in the framer's ring choice, whose RTL did not change. The loss of 5 to 16 MHz on all three seeds is therefore a placement effect, not a longer path of the changed logic. The netlist has 26 more flip-flops and 265 fewer LUT4 than before (2,723 and 2,782 against 2,697 and 3,047), and why the unchanged ring choice places worse was not looked into. 150 MHz keeps 1.4 to 1.6 ns of slack out of context. Out of context the link is compact and the beat port and sender paths were never the worst, so this run cannot show the gain. The whole design shows it instead.

## Whole design, shipping build, seed 1

`make build/synth/diskos.json` and `make build/pnr/seed1/status` at 7123bbf (the RTL of c3c1601), committed flow (layout `link-reset`, static placer, router2, region restore, one thread), then `flow/timing_report.py`, `flow/floorplan.py`, `flow/check_crossings.py` and `flow/check_skew.py` on the run:

| Clock | c81682b seed 1 (release) | 7123bbf seed 1 |
|---|---|---|
| engine (90) | 90.07 (+0.009 ns) | 90.94 (+0.115 ns) |
| link (150) | 152.32 (+0.102 ns) | 160.08 (+0.420 ns) |
| SDRAM (100) | 111.96 | 118.44 |
| bridge (100) | 121.42 | 104.20 |

```
link_clock              150       160.08          0.420       0.463  PASS
engine_clock             90        90.94          0.115       0.413  PASS
```

Every clock closes, with no hold violation. The floorplan check, the crossing check (1,400 endpoints in 393 groups) and the skew check report no problem, and region restore moved 2 cells. The worst link path is no longer in the link core. It runs in engine 2's output rings, `request_slot` into a ring block RAM, 6.25 ns with 0.93 ns of logic and 5.32 ns of routing. nextpnr reports only the worst path of each clock, so how much slack the beat port and the word mux have now was not measured. This is one seed of one build, and the release's seed spread of about 15 MHz on one netlist is larger than the gain, so it does not show that the link now closes on more seeds. Seeds 2 to 4 and ecppack were not run.

The upgrade build at e852bd7 (`make build/synth-upgrade/diskos.json`, then seed 1 with the same flow) placed, but router2 had not converged after 347 iterations, about 20 minutes after nextpnr started,, with overuse rising again from 152 to 1,022 wires, and the run was stopped. No upgrade timing was read.

## Rates and the replay window

`beat_seq` now lags `ack_seq` more. The framer counts its window from `beat_seq`, so the unit testbench's count of cycles in which the window is full while `beat_seq` is behind `ack_seq` rose, while the run lengths stayed within a few cycles:

| `make -C sim/link test` run | framer waited for a beat, before | after | cycles, before | after |
|---|---|---|---|---|
| basic | 36 | 85 | 10,136 | 10,268 |
| full-rate | 170 | 453 | 50,422 | 50,429 |
| credit-pause | 253 | 661 | 80,644 | 80,517 |
| slow-receiver | 566 | 1,530 | 87,268 | 88,926 |

Ring testbench rates, million tokens a second at 150 MHz, with the framer's cycles without a free slot:

| Run | 2f69509 | c3c1601 | no slot, before | after |
|---|---|---|---|---|
| engine-rate | 361.8 | 361.8 | 493 | 503 |
| link-rate | 388.6 | 388.6 | 7,256 | 7,260 |
| sparse-rate | 371.0 | 365.7 | 3,294 | 3,333 |
| sparse-256 | 378.7 | 377.2 | 3,604 | 3,702 |
| sparse-168 | 345.5 | 347.6 | 3,177 | 3,092 |
| sparse-engines | 358.1 | 357.4 | 3,773 | 3,596 |

At full rate (`link-rate`) the window waits four cycles more in 74,713. The 1.4% loss of `sparse-rate` comes with 516 more cycles in which the framer had no ring ready, not with slot waits, and was not looked into further. Every rate stays above 340 million.

## Checks

Run at e852bd7 unless named otherwise:

- `make -C sim/link test`: all 17 runs pass, the frames match the Python model and the DP16KD build, and every planted fault but beat fault 4 is caught. Beat fault 4 (a fence answered without waiting for the beats) is not caught on seed 2. The check only fires when a fence reaches its beat step with frames built before the request still unpassed, which depends on where the request falls. With the planted fault, the RTL of 2f69509 is caught on seeds 2 to 6 and 8 and missed on 1 and 7, and c3c1601 and e852bd7 are caught on seeds 1 and 3 to 8 and missed on 2. It is listed as a known failure.
- The registered port was seen to fail the beat checks with `beat_fresh` removed (beats of the wrong image and segment, a beat before its acknowledgement), and the gearbox fill check was seen to fail with the 8-bit step rotated on the wrong half step, both on copies of c3c1601.
- `make -C sim/link reset-sweep`: 32 of 32. `make -C sim/link_rings test`: every run and planted fault passes. `make -C sim/link_rings reset-sweep`: 48 of 48. The same at c3c1601.
- `make -C sim sim-short`: 12 of 12 top-level tests, the boot test, and 89 first-cycle runs pass, with the listed known failure `rings_phases_strict`. The same at c3c1601. `make -C sim sim-short-upgrade`: 3 of 3, at both commits.
- `make lint` passes. `make test` passes 432 tests (at c3c1601; it runs only the Python model and flow tests).
- `make mutants`: 6 of 6 planted faults caught, M02 listed as equivalent (also at 7123bbf).
- Not run: `make model`, the release's full-length rate runs, coverage and the netlist smoke test.
