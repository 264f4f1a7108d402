# diskos-ans decode card FPGA image

This is the FPGA image of the decode card: a JPEG XL-profile entropy decoder in SystemVerilog for the LFE5U-85F, speed grade 8, CABGA756. The host writes codestreams over a 32-bit synchronous FIFO bridge, the card stages them in a 32 MB SDR SDRAM ring, four engines decode six segments each at one token a cycle, and the tokens leave over a 14-pair LVDS link with credits, replay and retraining. The target is 340 million tokens a second with every clock closed on the real pins.

## Documents

| Document | Contents |
|---|---|
| `doc/format.rst` | codestream and token format; the Python model in `model/` is its executable form |
| `doc/specification.rst` | design, budgets, pins, clocks and resets, crossings, SDRAM, control, engines |
| `doc/interface.rst` | what the host and the reconstruction chip see: packets, registers, flash window, link protocol, requests that meet |
| `doc/units.rst` | boundaries between the RTL units |
| `doc/design_review.rst` | review findings, their fixes and the tests that cover them |
| `doc/verification.rst` | model, case set, testbenches, planted faults and the implementation flow |
| `runs/` | run records: commit, command, figures and report excerpts |

## Test

```
make ci
```

`.ci/run` installs what the tests need and runs this command. It lints the RTL with Verilator, runs the Python tests (model, format, link model, flow checks), runs the model self-tests and the short top-level simulations, synthesizes the whole design with Yosys, packs it with nextpnr-ecp5, and plants the committed faults in copies of the design and constraints, each of which a check must catch. A fresh clone passed it at 3d3748f in 20 minutes on a loaded machine (`runs/ci-3d3748f.md`).

Full-size results come from one target, from a clean checkout:

```
make release
```

It runs CI, generates the large rate cases (`make cases`), place and route on the committed seed and three others with the routed crossing and skew checks, the full-length rate simulations, coverage, the four-state run and the netlist smoke test. `make model` runs the two Murphi link models (Debian package `rumur`), outside CI.

## Status

Each figure names its run record in `runs/` and the commit that made it.

### Met

| Item | Figure | Run, commit |
|---|---|---|
| Python model and tests | 346 tests pass (model, format, link model, flow checks) | `runs/ci-3d3748f.md`, 3d3748f |
| Worst-case set fixed before the decoder units | 28 committed cases, 5 generated rate cases, each with SHA-256 | `tests/cases/manifest.json` |
| Link protocol models | messages 14.2 M states in 129 s, pipeline 0.56 M states in 209 s, no error; eight flawed variants fail | `runs/link-models.md`, e858046 |
| Whole committed worst-case set bit for bit, and the other short top-level tests (host protocol, link errors and retraining, 24 slots busy, single-domain resets, full ring, flash window) | 8 of 8 tests pass | `runs/ci-3d3748f.md`, 3d3748f |
| Output rate, 2 bits a token or less | 355.4 (even), 353.5 (skewed), 352.8 (LZ77-heavy) million tokens/s, every token matching the model | `runs/sim-top-d1c8a56.md`, d1c8a56 |
| Output rate, 24 sparse 24-group images of about 23,000 tokens | 343.2 million tokens/s (266.6 before the builder's rework), skewed 353.3, every token matching | `runs/sim-top-builder-e9755fb.md`, e9755fb |
| Input rate while decoding, 90 MB/s target | 165.4 MB/s (dense, 4.3 bits a token) and 135.7 MB/s (alternating 8 MB and 1 MB codestreams) at their slowest, every token matching | `runs/sim-top-d1c8a56.md`, d1c8a56 |
| Engine loop rate | 0.9961 tokens a turn on 1,024-token segments, no bubble inside a segment | `doc/parts/engine.rst`, 2e9e1c6 |
| Line coverage of the RTL by the short top-level tests | 96.2% (3,629 of 3,772 Verilator line points) | `make coverage`, c02ab28 |
| Four-state run (Icarus) | 332,588 checks, no unknown control output after reset; the planted run fails | `make sim-icarus`, c02ab28 |
| One engine alone at 120 MHz | 121.4, 121.4, 121.9 MHz (seeds 1 to 3) | `runs/engine-ooc.md`, 83cc373 |
| Control unit alone at 120 MHz | 129.2, 125.9, 127.5 MHz (c2a2259, table builder); 126.4, 130.3, 127.8 MHz (a58d7f5, acknowledgement counts), seeds 1 to 3 | `runs/control-ooc.md` |
| SDRAM unit and host port alone at 133 MHz | SDRAM 151.8, 148.2, 144.9 MHz (ccda18e); host 134.6, 142.3, 149.6 MHz (bd0f9e0), seeds 1 to 3 | `runs/sdram-ooc.md`, `runs/host-ooc.md` |
| Bridge and SDRAM clocks on the real pins | 103.2 and 112.0 MHz with the floorplan | `runs/floorplan-71c30e9.md`, 71c30e9 |
| Pins, banks and I/O standards | 130 ports on their balls, checked against the bank plan, the Trellis database and the pinout frozen at release 1.0 | `flow/check_pins.py` in `make synth` |
| Routed clock crossings | 1,386 endpoints in 274 groups within their bounds | `runs/pnr-0fe62b0.md`, 0fe62b0 |
| Planted faults | M01, M03 to M07 caught; M02 shown equivalent | `doc/parts/mutations.rst` |

### Open

| Item | Best figure | Run, commit |
|---|---|---|
| Engine clock on the real pins, 90 MHz | 88.7 MHz with the link region floorplan | `runs/floorplan-71c30e9.md`, 71c30e9 |
| Link clock on the real pins, 150 MHz | 105.2 MHz with the link region floorplan | `runs/floorplan-71c30e9.md`, 71c30e9 |
| Link alone at 200 MHz (a third above 150) | 197.5, 201.9, 190.7 MHz; 202.4 and 204.0 on two of three seeds at 19306fc | `runs/link-ooc.md`, 2829a70 |
| Link core with the four rings' link sides at 200 MHz | 158.5, 167.3, 163.9 MHz | `runs/link-rings-ooc.md`, 9725694 |
| Four seeds of the whole design | committed seed and seed 2 with the floorplan (engine 82.4, link 99.2 MHz on seed 2); `make pnr-seeds` not run | `runs/floorplan-71c30e9.md`, 71c30e9 |

## Known issues

- The engine and link clocks miss on the whole design. Without a floorplan they reached 64.6 and 87.4 MHz (0fe62b0); with the engines' registered boundary ports and a region for the link and its rings beside bank 6 they reached 88.7 and 105.2 MHz (71c30e9), against 90 and 150. Each unit alone closes a third above its clock, and most of each failing path is routing. Regions for every unit did not get through the static placer's legalizer in 37 minutes, so the engines are still spread over the die. The remaining link path runs inside the sender, spread over 24 rows of its region.
- The link alone misses its 200 MHz out-of-context target on all three seeds (190.7 to 201.9 MHz at 2829a70, two of three seeds at 19306fc), on the framer's build control. The replay block RAMs now use their output registers. The rings now read through their block RAMs' output registers, and every signal between the framer and a ring leaves and arrives at a flip-flop. The link core with the four rings' link sides reaches 158.5, 167.3 and 163.9 MHz out of context at 9725694, against 131.0, 106.6 and 106.8 before (`runs/link-rings-ooc.md`); no path between the framer and a ring is among the worst, and the whole design was not routed again. It meets 150 MHz alone.
- The SDRAM clock is not closed reliably. It passed at 0fe62b0 (0.08 ns of slack) and with the floorplan at 71c30e9 (112.0 MHz), and missed at 0a4afe6 (84.9 MHz) on its reset net, which ran 11.1 ns to the fetch FIFO write sides (`runs/pnr-0a4afe6.md`). fb09b98 gives that reset per-unit copies; its route did not converge in the time available.
- An image is reported done when its segments end in the engines, while its last frames can still sit in a ring or the replay buffer. A link or engine reset in that window loses them with the image already reported good (review row 20).
- A segment's last frame is sent whole, so very sparse planes (256 all-zero blocks) limit the link to about 300 million tokens a second (review row 21).
- Two short top-level tests are listed as known failures since the builder's rework made tokens leave earlier (`sim/top/known_failures.txt`): in `link_errors` the link reset now cuts a frame, which the receiver model reports, and in `resets` the read meant for the first cycle after the bridge reset is split by the reset. Both pass at 144ad5b and are races of the test's timing with traffic, not seen to involve the control unit.
- A builder job takes up to 41.7 us (33.6 us on a sparse 36-cluster section), so a sparse image needs about 17,200 tokens with 256-token segments to keep the engines at 340 million tokens a second (review row 22). The latency of the job's first section read is not hidden, and an engine that has run out of work is loaded with a small image even when the image's last segments go to other engines.
- nextpnr reports hold only when violated; the records give the shortest routed path beside the verdict. nextpnr models the edge-clock tree and the global clock networks with zero delay, so the pair-skew check confirms structure only. Pad timing of the SDRAM, bridge and flash is outside nextpnr's analysis; their budgets in the specification take the I/O cell delays from the Trellis database and assume the figures of the external parts, the board, the clock networks and the DELAYG taps.
- The bridge input delay of 79 taps is derived from a budget whose global clock network delay (0.5 to 1.0 ns) and tap delay (20 to 30 ps) are assumed; it leaves 0.5 ns of setup and hold slack and has not been measured on a board. The SDRAM read capture keeps 1.38 ns of setup slack at 270 degrees (0.78 ns at CL 2).
- The Murphi pipeline model runs with four-word frames in `make model`; the six-word version took 6 min 19 s, over the five-minute limit.
- The netlist smoke test passed (3,103 tokens), but on a netlist synthesized from the working tree after abfc3ff, not from a clean commit; it is not in CI. The four-state run's earlier unknowns came from the SDRAM clock enable (fixed in c2fdaeb) and the testbench's own reset at time zero.
- Coverage counts Verilator's line points per block, which is coarser than true lines.
- The full-ring test fills the 64 image records, not the 32 MB of bytes. After an engine or SDRAM reset the first access reaches the design 5,700 and 20,000 cycles later, so a first-cycle access is not reachable from the pins.
- A lost SDRAM PLL lock resets the SDRAM pads at once and stops the part's clock, so a row open at that moment stays open until the lock returns. Every other sdram-domain reset parks the part with its banks closed.
- The case manifest was committed after the top-level pad ring (4baea85), though before any decoder unit's RTL.
- CI aims at twenty minutes and took 20 min (3d3748f) and 22 min 39 s (728ef80) on a machine shared with place-and-route runs; the planted faults take about 6 minutes of it.
- Seeds 2 to 4 were routed only at f93f014: none closed, and seed 3 did not route in 70 minutes. `router2` did not converge at fb09b98 (29 overused wires after 40 minutes), so it is near its limit at this fill with the static placement.
- The control unit has no error-counter port, so the `SEGMENT_ERRORS` register always reads 0.
- Yosys warns 16 times about missing asynchronous load values, all in the engines' `output_rings` (block-local variables of two blocks, four engines); the host and SDRAM units have none since 47376b4 (`runs/synth-47376b4.md`).
- The ring holds at most 64 images, and images past that are refused.
- Logic of the SDRAM unit, parser and scheduler is above the plan's estimate (7,493 LUT sites against 4,000); the whole design is about 41,000 LUT sites against the plan's 47,000.
