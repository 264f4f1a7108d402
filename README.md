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
| Input rate while decoding, 90 MB/s target | 165.4 MB/s (dense, 4.3 bits a token) and 135.7 MB/s (alternating 8 MB and 1 MB codestreams) at their slowest, every token matching | `runs/sim-top-d1c8a56.md`, d1c8a56 |
| Engine loop rate | 0.9961 tokens a turn on 1,024-token segments, no bubble inside a segment | `doc/parts/engine.rst`, 2e9e1c6 |
| Line coverage of the RTL by the short top-level tests | 96.2% (3,629 of 3,772 Verilator line points) | `make coverage`, c02ab28 |
| Four-state run (Icarus) | 332,588 checks, no unknown control output after reset; the planted run fails | `make sim-icarus`, c02ab28 |
| One engine alone at 120 MHz | 121.4, 121.4, 121.9 MHz (seeds 1 to 3) | `runs/engine-ooc.md`, 83cc373 |
| Control unit alone at 120 MHz | 128.2, 120.3, 124.9, 129.6 MHz (seeds 1 to 4) | `runs/control-ooc.md`, 68f86e6 |
| SDRAM unit and host port alone at 133 MHz | 147.2 and 143.6 MHz | `runs/sdram-ooc.md`, `runs/host-ooc.md`, 1288a96 |
| Bridge and SDRAM clocks on the real pins | 103.2 and 112.0 MHz with the floorplan | `runs/floorplan-71c30e9.md`, 71c30e9 |
| Pins, banks and I/O standards | 130 ports on their balls, checked against the bank plan and the Trellis database | `flow/check_pins.py` in `make synth` |
| Routed clock crossings | 1,386 endpoints in 274 groups within their bounds | `runs/pnr-0fe62b0.md`, 0fe62b0 |
| Planted faults | M01, M03 to M07 caught; M02 shown equivalent | `doc/parts/mutations.rst` |

### Open

| Item | Best figure | Run, commit |
|---|---|---|
| Engine clock on the real pins, 90 MHz | 88.7 MHz with the link region floorplan | `runs/floorplan-71c30e9.md`, 71c30e9 |
| Link clock on the real pins, 150 MHz | 105.2 MHz with the link region floorplan | `runs/floorplan-71c30e9.md`, 71c30e9 |
| Link alone at 200 MHz (a third above 150) | 197.5, 201.9, 190.7 MHz; 202.4 and 204.0 on two of three seeds at 19306fc | `runs/link-ooc.md`, 2829a70 |
| Four seeds of the whole design | committed seed and seed 2 with the floorplan (engine 82.4, link 99.2 MHz on seed 2); `make pnr-seeds` not run | `runs/floorplan-71c30e9.md`, 71c30e9 |

## Known issues

- The engine and link clocks miss on the whole design. Without a floorplan they reached 64.6 and 87.4 MHz (0fe62b0); with the engines' registered boundary ports and a region for the link and its rings beside bank 6 they reached 88.7 and 105.2 MHz (71c30e9), against 90 and 150. Each unit alone closes a third above its clock, and most of each failing path is routing. Regions for every unit did not get through the static placer's legalizer in 37 minutes, so the engines are still spread over the die. The remaining link path runs inside the sender, spread over 24 rows of its region.
- The link alone misses its 200 MHz out-of-context target on all three seeds (190.7 to 201.9 MHz at 2829a70, two of three seeds at 19306fc), on the framer's build control. The replay block RAMs now use their output registers. The rings' block RAM outputs are still unregistered (4.26 ns clock to output). It meets 150 MHz alone.
- The SDRAM clock is not closed reliably. It passed at 0fe62b0 (0.08 ns of slack) and with the floorplan at 71c30e9 (112.0 MHz), and missed at 0a4afe6 (84.9 MHz) on its reset net, which ran 11.1 ns to the fetch FIFO write sides (`runs/pnr-0a4afe6.md`). fb09b98 gives that reset per-unit copies; its route did not converge in the time available.
- An image is reported done when its segments end in the engines, while its last frames can still sit in a ring or the replay buffer. A link or engine reset in that window loses them with the image already reported good (review row 20). The link now reports each acknowledged last or abort frame on its acknowledged-segment stream, but the control unit does not take it yet, and `decoder_core` takes every beat.
- Last and abort frames now carry only their payload words, and segments of 256 and 168 tokens go out at 368.4 and 357.6 million tokens a second in the ring testbench (review row 21, `runs/link-short-frames.md`). The Python model and the top-level receiver model still expect 32-word frames, so the bit-for-bit frame checks of both link testbenches fail, and the top-level tests were not run, until they follow the frame length rule.
- One table builder takes up to about 71 us an image, so images under about 21,000 tokens cannot reach 340 million tokens a second (review row 22).
- nextpnr reports hold only when violated; the records give the shortest routed path beside the verdict. nextpnr models the edge-clock tree with zero delay, so the pair-skew check confirms structure only. Pad timing of the SDRAM, bridge and flash is outside nextpnr's analysis; their budgets in the specification use assumed figures of the external parts.
- The bridge input delay of 59 taps is the value nextpnr uses for its zero-hold mode, not a calibrated figure.
- The Murphi pipeline model runs with four-word frames in `make model`; the six-word version took 6 min 19 s, over the five-minute limit.
- The netlist smoke test passed (3,103 tokens), but on a netlist synthesized from the working tree after abfc3ff, not from a clean commit; it is not in CI. The four-state run's earlier unknowns came from the SDRAM clock enable (fixed in c2fdaeb) and the testbench's own reset at time zero.
- Coverage counts Verilator's line points per block, which is coarser than true lines.
- The full-ring test fills the 64 image records, not the 32 MB of bytes. After an engine or SDRAM reset the first access reaches the design 5,700 and 20,000 cycles later, so a first-cycle access is not reachable from the pins.
- An SDRAM reset held by the host for more than about 99 us keeps an open row past the part's assumed tRAS maximum, because the pads hold clock enable low during reset.
- The case manifest was committed after the top-level pad ring (4baea85), though before any decoder unit's RTL.
- Sixteen of the 130 ball moves within a bank pass every pin check; only the frozen pinout catches them.
- CI aims at twenty minutes and took 20 min (3d3748f) and 22 min 39 s (728ef80) on a machine shared with place-and-route runs; the planted faults take about 6 minutes of it.
- Seeds 2 to 4 were routed only at f93f014: none closed, and seed 3 did not route in 70 minutes. `router2` did not converge at fb09b98 (29 overused wires after 40 minutes), so it is near its limit at this fill with the static placement.
- The control unit has no error-counter port, so the `SEGMENT_ERRORS` register always reads 0.
- Yosys warns 34 times about missing asynchronous load values in the host and SDRAM units (counted at 3f33bbe); they are not yet traced.
- The ring holds at most 64 images, and images past that are refused.
- Logic of the SDRAM unit, parser and scheduler is above the plan's estimate (7,493 LUT sites against 4,000); the whole design is about 41,000 LUT sites against the plan's 47,000.
