# Link acknowledgement identity, number fence and ring purge

Commits a3c7def (ring purge and far-reset refusal of the rings) and 55867f5 (acknowledgement identity and number fence), Verilator 5.046, rumur v2025.02.02. The old RTL is that of 7b49cdf, exported with `git archive` and built with the new tests.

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

The short top-level set ran through `sim/top/run_tests.sh` on one job at a time, and the first-cycle tests through their own make target, rather than as one `make sim-short`, to keep within three heavy jobs beside the out-of-context runs. At a3c7def the whole `make sim-short` ran (top-level 12 of 12, boot, first-cycle 69 of 69).

## Out of context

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

- 200 MHz is not met on any seed by either tree.
- The whole design was not placed and routed, so the effect on the link clock on the real pins (142.7 MHz at a42a727) is not known.
- The fence's 64-cycle hold is derived from the rings' pipeline and not measured in a testbench that could show a frame finished after the request. The ring testbench does not raise fence requests; the link testbench's ring models do.
- Under the full-rate ring writer of the link testbench a fence request is not answered within 20,000 cycles, because some ring always holds a finished frame. The fence runs use the default ring rate.
- `make mutants`, `make pack` and the full-length rate runs were not run.
