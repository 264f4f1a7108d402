# Out-of-context runs of the link

`link_core` alone (framer, replay buffer, sender, credit receiver), with the link clock constrained at 200 MHz, a third above its 150 MHz. `link_phy` holds only the ODDRX2F gearing and one pad register and is not part of the run.

```
SEED=<n> sim/link/ooc.sh build/link/ooc-<commit>-s<n>
```

The script runs `yosys` with `read_slang` and `synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static` with the clock set by a pre-pack script. Since 9fc6197 it also reads `rtl/link/link_cells.sv`, the DP16KD declaration that the replay buffer's instances need, and since d953199 it asks nextpnr for the detailed net timing.

## Result at 2829a70

| Seed | link MHz | Critical path |
|---|---|---|
| 1 | 197.47 | framer control register through the build's state logic into `state`, 5.06 ns (1.29 logic, 3.77 routing) |
| 2 | 201.86 | meets 200 MHz; framer control into the slot fields register, 4.96 ns (1.70 logic, 3.26 routing) |
| 3 | 190.73 | framer entry kind into the build enables, 5.24 ns (1.29 logic, 3.95 routing) |

```
Info: 	              DP16KD:       2/    208     0%
Info: 	          TRELLIS_FF:    2199/  83640     2%
Info: 	        TRELLIS_COMB:    3827/  83640     4%
Info: 	        TRELLIS_RAMW:      51/  10455     0%
Info: Max frequency for clock 'link_clock': 201.86 MHz (PASS at 200.00 MHz)
```

Synthesis gives 3,005 LUT4, 193 CCU2C, 2,199 flip-flops, 51 TRELLIS_DPR16X4 and 2 DP16KD, against 2,972, 211, 1,705, 47 and 2 at the start of this round. The extra flip-flops are the added pipeline stages, the registered decisions and the acknowledged-segment stream. 200 MHz is met on one seed at 2829a70, on two of three seeds at 19306fc (204.00 and 202.35 MHz), and on one seed at 84010fd and ca2f9f1, but not on all three at any commit. The link meets its running 150 MHz on every seed of every run since 6ed4b35. Seed 3 of 2829a70 ran after the first two, beside the whole-design synthesis.

The remaining paths are in the framer's build control. The engine's entry kind is decoded, chosen through the one-hot engine and turned into the take decisions, and these enable a group of build registers and the state register. Four to five LUT levels are not many, but three quarters of each path is routing, and where nextpnr puts the group decides whether it meets 5 ns. Between commits that did not touch a path, seeds moved by up to 8 MHz.

## Causes and fixes in this round

This round added short last frames and the acknowledged-segment stream first, which cost 15 MHz, and then worked on the critical paths one by one. Each row is three seeds run side by side on the commit named.

| Commit | Change | Seed 1 | Seed 2 | Seed 3 | Limiting path |
|---|---|---|---|---|---|
| 144ad5b | start (link RTL as at 13930b5) | 171.67 | not run | not run | sender word count into the entry count |
| d6c1ffc | short last frames, acknowledged-segment stream | 154.06 | 156.86 | 158.78 | frame start from the tail test into the stage A enables and `send_seq` |
| 6ed4b35 | frame start from registered conditions, `a_busy` flop, stage A counters without an enable | 173.07 | 176.96 | 175.19 | credit test (two carry chains); entry gate into the gearbox |
| 25b12a4 | position zero when no entry goes in; `send_behind` from one subtraction | 172.00 | 171.82 | 170.10 | word role decode into the insert position; token count into publish |
| ba70ec9 | roles decoded in stage A; one-adder insert position; has-tokens flag; one-hot flush test | 175.59 | 172.56 | 182.68 | credit test; framer read compares |
| d78d88f | credit test from current values; read down-counters | 166.42 | 163.27 | 163.03 | framer read issue into its enables; payload table into the slot fields |
| d953199 | SELECT without a 24-way choice; slot fields written a cycle after PUBLISH | 178.32 | 180.21 | 179.57 | training count compare; fill adder; CRC tree |
| 1f1cac1 | training flag; insert position as a rotation; CRC data share a stage early | 170.77 | 172.62 | 158.58 | word choice and the CRC data tree in one stage |
| 6961d6b | CRC data share in its own stage | 177.05 | 183.92 | 177.53 | three LUTs in front of the ring choice's carry chain; message tests |
| 54d0fd4 | preferred ring set one LUT from flops; message tests in the check stage | 184.23 | 180.15 | 184.57 | replay DP16KD output, 4.26 ns clock to output, into `c_data` |
| 37048c3 | DP16KD instances with OUTREG on port B | failed | failed | failed | synthesis: `read_slang` did not know DP16KD |
| 9fc6197 | DP16KD declared for synthesis | 135.17 | 133.85 | 133.05 | port A output unregistered (4.10 ns) straight into the gearbox |
| ed389ca | OUTREG on both ports | 180.38 | 193.84 | 183.69 | credit room into `start_ready`; entry kind into the identity enables; CRC data tree |
| 0f48608 | identities captured a cycle late; room and start gate kept as nets; CRC data in halves | 184.09 | 187.34 | 188.08 | free-slot test, two subtractions, on all three seeds |
| fd6cb1e | free-slot test from the halves of the sequence numbers | 183.72 | 181.16 | 191.20 | framer limit raise; message window test; credit room |
| 84010fd | two-stage message check; limit kept less one; framer limit raised from a flop | 196.23 | 204.54 | 198.22 | `build_seq + 1` into the free-slot test; CRC loop into the tail |
| ca2f9f1 | CRC register loop with one data input, CRC put into the tail at the output; framer's own `build_seq + 1` | 204.00 | 194.70 | 195.58 | block RAM output (1.5 ns routing) into the gearbox; read counter zero test |
| 19306fc | replay data registered in the fabric (stage X); nonzero flags for the read counters | 187.76 | 204.00 | 202.35 | frame index adder into the context write |
| c316528 | next frame index formed beside the context register | 193.24 | 188.08 | 188.68 | framer entry kind into the build enables |
| 2829a70 | entry kinds decoded per engine and chosen through a one-hot engine | 197.47 | 201.86 | 190.73 | framer build control into `state`; entry kind into the build enables |

Notes on the causes:

- nextpnr times a DP16KD output at 4.26 ns from the clock without the output register and 4.10 ns with port A unregistered in the 36-bit mode, where the low half of the read leaves through port A. With OUTREG on both ports the clock to output is 0.72 ns. The block RAM then sat 1.5 ns of routing from the gearbox, so the data is registered once more in the fabric. Synthesis does not infer the output register, so the replay buffer instantiates its two DP16KD under `SYNTHESIS` and keeps the same two-cycle read in simulation. The link testbench runs the instances on the cell model too, and their frames match the behavioral run bit for bit.
- abc builds shared sub-expressions into chains of two-input LUTs. The ring choice's inputs became three LUTs in front of the carry chain, and the CRC data tree of 56 inputs became six levels. The fixes take one of the terms from a flop, or split the tree over two stages.
- Every decision moved a cycle earlier was checked for staleness, and the specification's transmitter pipeline section lists each with its argument. The testbench asserts the ones that are not obvious (the message tests against the direct ones, the true gearbox fill at every insert, frames outstanding when the acknowledgement timer has expired), and each assertion was seen to fail on a planted fault in a copy of the RTL.

## Result at 13930b5 (previous round)

| Seed | link MHz | Critical path |
|---|---|---|
| 1 | 171.67 | sender word count into the entry count, 5.83 ns (2.03 logic, 3.80 routing) |
| 2 | 166.22 | framer ring choice into the entry handling, 6.02 ns (1.66 logic, 4.36 routing) |
| 3 | 172.24 | sender `send_seq` into the registered credit test, 5.81 ns (2.11 logic, 3.70 routing) |

```
Info: 	              DP16KD:       2/    208     0%
Info: 	          TRELLIS_FF:    1705/  83640     2%
Info: 	        TRELLIS_COMB:    3830/  83640     4%
Info: 	        TRELLIS_RAMW:      47/  10455     0%
ERROR: Max frequency for clock 'link_clock': 166.22 MHz (FAIL at 200.00 MHz)
```

Synthesis gives 2,972 LUT4, 211 CCU2C, 1,705 flip-flops, 47 TRELLIS_DPR16X4 and 2 DP16KD. The link meets 150 MHz on all three seeds with 0.65 to 0.86 ns to spare, and still misses the 200 MHz target.

The framer change that reads the end entry after a short 28th token entry (0733613) moved the placement enough that seed 1 fell to 147.17 MHz, below the running clock, on a path from the message check through the frame start into the clock enable of the retrain counter. The counters now take their events a cycle late, and a message's credit limit (acknowledgement plus free count) is summed in the message check stage, so the credit test after a message has one adder instead of two.

## Result at 924ee72

| Seed | link MHz | Critical path |
|---|---|---|
| 1 | 157.88 | sender stage A into the token counter, 6.33 ns (1.48 logic, 4.86 routing) |
| 2 | 157.43 | framer read issue through the read count, 6.35 ns (2.09 logic, 4.26 routing) |
| 3 | 160.95 | sender stage A into the word counter, 6.21 ns (1.66 logic, 4.56 routing) |

```
Info: 	              DP16KD:       2/    208     0%
Info: 	          TRELLIS_FF:    1692/  83640     2%
Info: 	        TRELLIS_COMB:    3786/  83640     4%
Info: 	        TRELLIS_RAMW:      47/  10455     0%
ERROR: Max frequency for clock 'link_clock': 157.88 MHz (FAIL at 200.00 MHz)
```

Synthesis gives 2,938 LUT4, 208 CCU2C, 1,692 flip-flops, 47 TRELLIS_DPR16X4 and 2 DP16KD. The link meets its running 150 MHz on all three seeds, by 0.3 to 0.45 ns, and misses the 200 MHz target by 1.2 to 1.35 ns. Two thirds of each critical path is routing.

## Causes and fixes

The runs before e858046 were made from the working tree after 4a01f9a, with seed 1; the last three rows give seeds 1, 2 and 3.

| Step | link MHz (seed 1) | Limiting path |
|---|---|---|
| 4a01f9a, entry registers per engine | 65.87 | CRC-32 of the output word, about 20 LUTs in a chain |
| balanced CRC trees, word registered before the CRC | 74.23 | message window check into the frame start and the framer's ring choice |
| message checked a cycle early, ring choice registered | 98.78 | round-robin search with a variable shift and a 24-step priority chain |
| first ring found through the carry chain, one-hot round-robin mask | 115.46 | publish into the free-slot test (adder, subtractor, compare in a row) |
| free-slot test for both outcomes, chosen by publish | 113.53 | gearbox insert position and shifter |
| one-hot insert position, word role decoded a stage early | 122.29 | ring choice from the ring inputs |
| ring view registered, first free ring registered | 157.63 | context read into the next frame index |
| context read through a register | 153.49 | credit room compare into the frame start |
| credit test registered from next values, timers with expiry flags (e858046) | 157.18, 152.49, 155.74 | framer entry handling |
| flat entry handling, registered replay write, abort context through a register (31b8a5b) | 152.86, 153.35, 163.64 | sender credit test after a start (two adders in a row) |
| credit test after a start from one adder (924ee72) | 157.88, 157.43, 160.95 | sender stage A, framer read issue |
| framer reads the end entry after a short 28th token entry (0733613) | 147.17, 166.61 | message check into the frame start and the retrain counter enable |
| counters a cycle late, credit limit summed in the message check (13930b5) | 171.67, 166.22, 172.24 | sender word count, framer ring choice, credit test |

Two more steps were tried and dropped: planning each frame start a cycle ahead, with the credit tests formed for each value that `send_seq` could take, gave 150.65 to 161.92 MHz, and registering the end of a frame gave 137.01 to 157.55 MHz. Neither beat the spread between seeds.

The yosys mapping of the CRC written as a bit-serial loop gave a chain rather than a tree, so the CRC functions now XOR fixed bit sets (the columns of the serial form, computed at elaboration) and the testbench and Python model check the result against the serial definition. Every step that moved a decision a cycle earlier was checked for staleness and is written down in the specification's transmitter pipeline section. The free-slot test and the message staging are in the pipeline model.

## What is not met or not checked

- 200 MHz is not met on all three seeds at any commit. The final commit 2829a70 gives 197.47, 201.86 and 190.73 MHz, and 19306fc meets it on seeds 2 and 3 (204.00, 202.35) and misses on seed 1 (187.76). The remaining paths are the framer's build control: the engine's entry kind is decoded from four per-engine registers and drives the build enables and the state register. Decoding the entry's kind before its register would put a LUT behind the rings' unregistered block RAM outputs in the full design, where that path already limits the link clock, so it was not done. The next step would be a registered ring read port with OUTREG in `output_rings`, which adds a cycle to the kind and a second read past an end entry.
- The seeds of one commit differ by up to 16 MHz, and commits that did not touch a path moved it by up to 8 MHz, so single-seed gains of less than that are not evidence.
- The rings' own DP16KD outputs (no output register, 4.26 ns from the clock) feed the framer's entry registers. They are outside this run, which has the ring interface as ports.
- The log has no hold analysis for this out-of-context run. Hold is left to the full-design run.
- The full-design place and route was not run in this round. `make synth` at c316528 passes with the pin check (40,924 LUT4 sites, 121 DP16KD, 130 ports on their balls), and both replay DP16KD carry OUTREG on both ports in the netlist. `make pack` at c316528 packs it for the device.
