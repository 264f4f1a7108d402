# Link acknowledgement identity, number fence and ring purge

Commits a3c7def (ring purge and far-reset refusal of the rings), 55867f5 (acknowledgement identity and number fence) and 81857f2 (the fence's bookkeeping registered for the engine clock), Verilator 5.046, rumur v2025.02.02. The old RTL is that of 7b49cdf, exported with `git archive` and built with the new tests.

## Cause and fix

Three holes stood in the known issues and in review row 30.

- With the link disabled, a full output ring gave its slot no turns, so the drain of an SDRAM-domain reset never ended. Control now holds `ring_purge` while it sees the memory abort request. Each engine's rings run one flush from the rise and cut every segment that starts while it is high, so the slots end their segments and the drain finishes.
- The rings learned of the far domain's reset only through the flush levels, so `ring_room` stayed up for two to four engine cycles into a link-domain reset and `frame_ready` for two or three link cycles into an engine-domain reset. `flush_handshake` now also gives each side the other side's reset through a three-stage `reset_sync`, which clears only those two status registers. The pointers and the segment cut still take the flush levels.
- A beat named only a 4-bit link image number, so a stray beat before an image's last real one finished it early, and a late beat of an image that left the list could be counted for the sixteenth image after it. A beat now carries the frame's segment index as well, and control counts it only for a segment that the numbered image has handed out. An image that leaves with beats owed fences its number, an engine-domain reset fences all 16, and a fenced number is handed out only after the link has answered a fence request. The link answers once every ring has shown no finished frame, the builds and abort frames under way then have ended, and `beat_seq` has passed the frames built by then. The answer is a beat of its own, so it reaches control behind every beat that it covers.

## Results

| Check | 7b49cdf RTL, new tests | 55867f5 |
|---|---|---|
| top-level `sdram_reset_link_off` | fails: `SDRAM side not ready 1 ms after its reset with the link stopped` (16 slots busy with the link stopped) | passes (10 s) |
| first-cycle `rings_far_resets` | fails: `ring_room 111111 in link reset`, `frame_ready 111000 in engine reset` | passes |
| control testbench, stray beats with a listed number and a segment not handed out | 38 of 98 runs fail with the segment check removed from 55867f5 (`image 7 done after 0 of 1 segment acknowledgements`) | 98 of 98 pass |
| `make -C sim/link test` | not run | 17 runs pass, 2 new fence runs (12 and 10 fences answered, 0 fence errors), 10 planted faults caught |
| `make -C sim/link_rings test` | not run | 20 runs pass, 7 planted faults caught, rates unchanged (sparse-168 345.5, link-rate 388.6 million tokens a second) |

```
fences: pass (segments 720 complete, 0 aborted, 0 cut; ...)
planted beat fault 4: caught ( fence answered with 405 frames passed, before the 417 built ahead of the request)
planted beat fault 5: caught ( beat of segment 21, frame 35 is of segment 20)
ERROR 1 at cycle 6609: image 7 done after 0 of 1 segment acknowledgements
```

`make model` at 55867f5 (4 threads for the three main runs, one for each variant, 300 s limit per run) took 5 min 11 s. The two earlier models are unchanged and give the same state counts as in `runs/link-models.md`. The new model `link_images` lists one image at a time with two link image numbers, and runs four images of two segments each through two engine slots, three frames in the rings and three beats in flight, with three resets of any domain and one stray beat.

| Run | States | Time | Result |
|---|---|---|---|
| messages | 14,210,633 | 97 s | no error |
| pipeline | 469,036 | 95 s | no error |
| images | 1,420,810 | 8 s | no error |
| images-no-segment-check | 4,534 | 0 s | fails as required: image done before all its segments were acknowledged |
| images-no-fence | 3,433 | 0 s | fails as required: beat of an earlier image counted |
| images-early-answer | 47,461 | 0 s | fails as required: beat of an earlier image counted |
| images-short-hold | 2,470 | 0 s | fails as required: answer of an earlier fence request taken |

The eleven variants of the two earlier models fail as before. A larger image model (two listed images, four numbers, five images) passed 5.3 million states in 18 s and was stopped, because it would not finish within the five-minute limit.

In the no-fence trace image 0 (number 0) hands out a segment, an engine-domain reset cuts it and leaves its abort frame in the rings, image 1 takes number 1 while that frame is built, a second engine-domain reset clears image 1, and image 2 takes number 0, hands out its segment 0 and counts the late beat of image 0. In the early-answer trace the first engine-domain reset is followed by a fence that the link answers while image 0's abort frame still sits in a ring, and image 2 takes number 0 after an SDRAM-domain reset and counts that frame's beat.

## Other checks at 55867f5

| Check | Result |
|---|---|
| `make lint` (both builds) | clean |
| `make test` | 432 passed (72 in `model/tests/test_link.py`, 10 of them new) |
| `make -C sim/control test` | 98 of 98 pass; the runs send 0 to 9 stray beats of segments not handed out and answer 0 to 3 fences each |
| top-level `run_tests.sh` with the short set | 12 of 12 pass, `sdram_reset_link_off` among them |
| `make -C sim boot` | passes |
| first-cycle tests | 69 of 69 pass, no known failure left |
| `make sim-short-upgrade` | 3 of 3 pass (profile0, profile1, profile_limits) |
| `make -C sim/engine_io output_rings` | 3 of 3 clock pairs pass with six purges each (9 to 14 segments started during a purge, none delivered); with a purge start left uncut the testbench fails (`start of segment 1703, taken during a purge`) |
| `make synth` | synthesizes, pins checked (130 ports, 0 errors), 44,997 LUT4 sites, 30,426 FF, 129 DP16KD |
| `make sim-short` at c2b0e0b (RTL of 55867f5) | self-tests pass, top-level 12 of 12, boot passes, first-cycle 69 of 69 |

At a3c7def the whole `make sim-short` ran as well (top-level 12 of 12, boot, first-cycle 69 of 69).

81857f2 changes only the scheduler's fence bookkeeping (next section). On it `make lint` is clean, `make -C sim/control test` passes 98 of 98, the short top-level set 12 of 12 (through `run_tests.sh`, one job at a time), the first-cycle tests 69 of 69 and `make sim-short-upgrade` 3 of 3. The link, ring and model runs do not read the scheduler and were not repeated.

## Control unit out of context

`SEED=<n> sim/control/ooc_timing.sh build/ctl-ooc-<tree>-s<n>`, engine clock at 120 MHz, SDRAM clock at 133.33 MHz and link clock at 200 MHz, each from an export or a copy of the RTL named:

| RTL | Seed | engine MHz | sdram MHz | link MHz | Critical path (engine) |
|---|---|---|---|---|---|
| 7b49cdf | 1 | 125.03 | 196.54 | 216.36 | not kept |
| 7b49cdf | 2 | 128.72 | 188.25 | 211.60 | not kept |
| 7b49cdf | 3 | 128.37 | 212.27 | 218.29 | not kept |
| 55867f5 | 1 | 113.77 | 189.11 | 239.06 | an image's segment count through the owed-beat compare and the fence decoders into `number_fenced` |
| 55867f5 | 2 | 114.94 | 182.05 | 226.19 | the same |
| 55867f5 | 3 | 113.17 | 171.03 | 229.20 | `release_ready` through the retire tag's owed-beat compare into `number_fenced` |
| 81857f2 | 1 | 131.48 | 192.09 | 193.57 | scheduler's engine pick into the pick tag |
| 81857f2 | 2 | 121.91 | 207.00 | 194.44 | builder's remaining count into a context register's reset |
| 81857f2 | 3 | 127.06 | 157.06 | 189.54 | parser header into the field check |
| 81857f2 | 4 | 127.80 | 201.53 | 212.63 | not kept |

55867f5 formed the numbers to fence in the cycle that a tag left, from the 16-bit compare of its beat count with its segment count (which synthesis shares with the finish test), through the number decoders into `number_fenced`. 81857f2 registers an owed-beat flag per tag and the leaving event, decodes the numbers from those registers into a register, and applies them a cycle later. The counter is at least eight numbers away from any listed image's, so no fenced number is handed out in the two cycles. The engine clock then meets 120 MHz on four seeds, with 1.6% margin on seed 2, and no engine path runs through the new logic.

The link clock misses 200 MHz on seeds 1 to 3 of 81857f2. Its worst path is the same on every run of all three trees: the acknowledged-segment FIFO's `read_pointer_seen` or `write_pointer` through the two carry chains of the registered `write_ready` compare into `acked_ready`, 2.12 ns of logic and 2.1 to 3.2 ns of routing. The link-domain logic of the unit is the same at 55867f5 and 81857f2, and the FIFO's pointer logic is the same at 7b49cdf, so the difference lies in where the placer puts this small group (4.18 ns at 55867f5 seed 1, 5.28 ns at 81857f2 seed 3). The path has 5 to 9% margin at 7b49cdf and misses by up to 5.5% at 81857f2. It was not looked into further; the FIFO (`dc_fifo`) is outside this work.

## Size

The whole design grows from 43,677 LUT4 sites at 7b49cdf to 44,997 (3.0%) and from 30,206 to 30,426 flip-flops, with the same 129 DP16KD. Synthesized alone (`synth_ecp5 -nowidelut`), the units that changed give:

| Unit | 7b49cdf LUT4 sites | 55867f5 LUT4 sites | FF before, after |
|---|---|---|---|
| `control_scheduler` | 4,200 | 4,877 | 2,085, 2,132 |
| `control_unit` (with the scheduler and the wider FIFO) | 8,493 | 9,200 | 4,114, 4,213 |
| `link_core` | 3,633 | 3,769 | 2,612, 2,697 |
| `output_rings` | 1,654 | 1,638 | 897, 906 |

Most of the growth is in the scheduler: eight 16-bit compares of a beat's segment with each image's handed count, eight owed-beat compares and number decoders for the fence at a memory abort, and the retire tag's compare. The units listed account for about 780 of the 1,320 sites. The other 540 were not traced to a unit.

## Link and rings out of context

`SEED=<n> sim/link_rings/ooc.sh build/ooc-<tree>-s<n>` on the RTL of 7b49cdf (the first placed run of 212b95e's link RTL) and of 55867f5, five seeds each, three at a time. Link clock constrained at 200 MHz, engine clock at 120 MHz:

| RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Mean | Engine clock |
|---|---|---|---|---|---|---|---|
| 7b49cdf | 179.28 | 168.78 | 150.69 | 163.59 | 152.72 | 163.01 | 125.20 to 139.10 |
| 55867f5 | 169.95 | 156.03 | 162.58 | 167.22 | 168.92 | 164.94 | 128.02 to 138.24 |

Seeds 1 to 3 were the planned runs. They gave 162.85 MHz on average against 166.25, so seeds 4 and 5 were added to tell the change from placement noise. Over five seeds the new RTL is 1.2% faster on average and its worst seed is 5.3 MHz better, while seeds 1 and 2 are 9 to 13 MHz worse. The limiting paths lie inside the framer (the abort choice's carry chain into its state and build enables, the ring register into the index adder) or in a ring's flush clear through `read_busy` into its frame-end and status registers, 4.3 to 5.3 ns of routing each. None runs through the fence logic, the beat port, the purge or the far-reset synchronizers.

```
55867f5 s2: clk-to-q engines[1].rings.flush.read_clear -> read_busy -> frame_ok -> length_one, 1.29 ns logic, 5.11 ns routing
7b49cdf s3: clk-to-q link.framer.state_next ... abort_any ... state, 1.48 ns logic, 5.16 ns routing
```

Utilization on seed 1 grows from 6,176 to 6,279 TRELLIS_FF, 10,966 to 11,163 TRELLIS_COMB and 263 to 267 TRELLIS_RAMW (the wider beat memory).

## Not run or not met

- 200 MHz is not met on any seed by either tree in the link and rings run.
- In the control unit's run the link clock misses 200 MHz on three of four seeds of 81857f2 (189.5 to 194.4 MHz) on the acknowledged-segment FIFO's `write_ready` path, which met it on every seed of 7b49cdf and 55867f5.
- The link and rings run was made at 55867f5; 81857f2 does not change any file that it reads.
- The whole design was not placed and routed, so the effect on the link clock on the real pins (142.7 MHz at a42a727) is not known.
- The fence's 64-cycle hold is derived from the rings' pipeline and not measured in a testbench that could show a frame finished after the request. The ring testbench does not raise fence requests; the link testbench's ring models do.
- Under the full-rate ring writer of the link testbench a fence request is not answered within 20,000 cycles, because some ring always holds a finished frame. The fence runs use the default ring rate.
- `make mutants`, `make pack` and the full-length rate runs were not run.
