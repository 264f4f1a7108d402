# Link with the four frame FIFOs, out of context

The output path change puts four `frame_fifo`s between the engines and the link, and the link now reads whole frames from their read sides. We measured the link clock on `link_core` together with the four FIFOs, both clocks constrained a third above their running clocks (link 200 MHz, engine 120 MHz).

```
SEED=<n> sim/link/ooc.sh build/ooc-<commit>-s<n>
```

The script synthesizes `link_ooc` (`sim/link/link_ooc.sv`: `link_core`, the four FIFOs and their reset copies, the FIFOs' write ports brought out) with `read_slang` and `synth_ecp5 -nowidelut`, and places and routes it with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static`. Seeds 1 and 2 of a commit ran side by side, then seed 3. Yosys and nextpnr as installed, Verilator 5.046 for the testbench.

## Cause and fix

The first version (8bd275a) reached 145 and 141 MHz. Its limiting paths all ran from a block RAM output or from the framer's read enable through arithmetic:

- The FIFO looked up `ceil(n / 3)` from the head on `read_data`, straight out of the DP16KD, and subtracted the read in the same cycle (6.9 ns, a table and a carry chain). The count is now registered first, and both the FIFO and the framer count a frame's rest in tokens, three a read, so there is no division at all. Written as a constant table the lookup was mapped as a ROM, and synthesis moved the count register behind it, back onto the block RAM output (a214530, 131 MHz).
- The framer decided its first tokens read from the head as it left the FIFO, five LUTs behind the block RAM output. It now registers the head and tests its count for zero on the way in, and decides a cycle later. A full frame then takes 32 link cycles from head read to head read, the same as the link needs to send it.
- The FIFO's `read_frame` took the framer's read enable through the head test into an 11-bit compare. Both compares (with and without the head read) are now formed from registers as six LUTs of bit pairs and an OR, kept as nets, and the read only selects one. The frame boundary is a flop.
- In the framer, the take test, the flush test of the FIFO being read, the round-robin choice and the payload word count were rebuilt from registers: the choice is a rotation of registered candidates (each bit a function of six flops), the payload count a 4-bit table per value of the top three count bits and a registered choice among them.
- Three paths in the sender and credit receiver, which the FIFOs did not change, limited some seeds once the framer was fast: the credit message check now spans two registers (a message is applied a cycle later), the not-training state has a flop of its own, and stage E forms the CRC share in four quarters of 14 bits.

Every change keeps `make -C sim/link test` passing: 22 runs, the frame comparison with the Python model, and 11 planted faults caught. At c0359dd `make -C sim/link reset-sweep` passes 32 of 32 link resets and 32 of 32 engine-domain resets in consecutive link cycles, each engine reset dropping one partly read build, and at 97b772d the five link rows of `sim/checks/plant.py` are all caught.

## Results

Link clock in MHz, engine clock in brackets, from the last line of each `pnr.log`:

| Commit | Change | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| 8bd275a | first version | 145.43 (149.16) | 140.98 (155.33) | not run |
| 4399b4e | head registered before the read decision | 160.41 (158.18) | 166.44 (158.70) | not run |
| a214530 | length decode as a loop of compares | 132.80 (157.73) | 131.29 (153.87) | not run |
| 7d15519 | rest of a frame counted in tokens | 186.08 (158.00) | 184.23 (158.81) | not run |
| eeba9e7 | FIFO read tracking from registers | 196.12 (154.61) | 192.27 (154.56) | 185.01 (152.51) |
| 83ed88d | head count tested for zero as registered | 198.18 (147.30) | 213.86 (156.23) | 213.63 (154.66) |
| ecfc3c1 | round-robin from registered candidates | 206.83 (152.09) | 198.29 (160.59) | 197.86 (148.63) |
| 18ebb11 | unread compares as bit pairs, payload in two steps | 208.94 (156.27) | 224.11 (159.29) | 216.78 (154.70) |
| 897e9cd | lint of the joined design, no logic change | 208.94 (153.42) | 213.72 (154.66) | 210.35 (149.95) |

The limiting paths at 897e9cd:

```
seed 1: frame_fifos[1].fifo.storage[3].ram.DOB2 -> link.framer.head_tokens, 4.79 ns (1.44 ns logic, 3.35 ns routing)
seed 2: link.credit_receiver.free_legal -> link.sender message apply enable, 4.68 ns (1.29 ns logic, 3.38 ns routing)
seed 3: link_state -> link.sender message apply enable, 4.75 ns (1.29 ns logic, 3.46 ns routing)
```

Seeds of one commit differ by up to 24 MHz, and commits that did not touch a path moved it by up to 15 MHz, so a single-seed gain below that is not evidence. 897e9cd meets 200 MHz on all three seeds with at least 8.9 MHz to spare.

`link_ooc` at 897e9cd uses 2,525 LUT4, 325 CCU2C, 27 TRELLIS_DPR16X4, 3,185 flip-flops and 18 DP16KD (16 for the FIFOs, 2 for the replay buffer).

`python3 flow/check_crossings.py build/ooc-897e9cd-s1/report.json` passes with 106 crossing endpoints in 26 groups (the FIFOs' Gray counts, flush levels and far resets); the largest routed delay is 1.20 ns against 6.67 ns, and the largest Gray bit skew 0.46 ns.

### With the link region

The flow's new layout `fifos` (link region x 2 to 17, y 24 to 93) was tried on this netlist at 18ebb11, seed 1, with the region's prefixes written for the out-of-context names (a copy of `flow/floorplan.py` outside the repository). The region held 3,305 LUT4 of 8,320 sites (40%) and 18 of its 21 DP16KD sites, and the link clock reached 200.92 MHz (engine 150.38 MHz). The run had no region restore step, so 20 flops of FIFO 0's ram stage were placed at columns 18 and 19, and the region check named each of them.

### Whole design

`make synth` at 897e9cd, with the engine side of the output path merged from its own branch, builds and passes the pin check (130 ports, 130 balls):

| Resource | Used | Device | Share |
|---|---|---|---|
| LUT4 | 35,293 | 83,640 | 42.2% |
| carry LUT4 | 9,522 | 83,640 | 11.4% |
| distributed RAM LUT4 | 4,398 | 83,640 | 5.3% |
| all LUT4 sites | 49,213 | 83,640 | 58.8% |
| flip-flops | 34,341 | 83,640 | 41.1% |
| DP16KD | 137 | 208 | 65.9% |
| MULT18X18D | 8 | 156 | 5.1% |

All 16 FIFO DP16KD and both replay DP16KD carry `REGMODE_B` OUTREG in the netlist.

## Checks of the checks

- A crossing rule for the FIFO frame count with its bound set to `none` (a copy of `flow/crossings.csv`) fails: `check_crossings: FAIL the frame FIFO frame count crossing has no bound (rule 'synchronizer' gives 'none')`.
- The region check of layout `fifos` fails on three cells placed one column outside and names each (`tests/flow/test_floorplan.py`).
- In the link testbench, a framer that forgets its reset frame (`+plant_reset=1`) fails with `no reset frame after an engine-domain reset`, and a framer that publishes a frame it had only partly read when its FIFO flushed (`+plant_reset=2`) fails with `segment 303 tokens differ from token 3, in frame 0`.

## What is not met or not checked

- The framer reads a full frame in 32 link cycles, exactly the link's frame time. It keeps pace with the link but has no margin of its own at full load.
- The whole-design place and route of this netlist is in its own record (`runs/pnr-fifos-897e9cd.md`): on seed 1 the link clock reaches 180.86 MHz against 150 and the engine clock misses.
- No hold analysis is in this out-of-context log.
- The three sender and credit receiver changes lie outside the FIFOs. They were checked with the link testbench only; the Murphi pipeline model was not rerun, because the message check stages it models are unchanged and only the receiver's output is a cycle later.
