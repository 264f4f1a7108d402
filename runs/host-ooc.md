# Host unit out of context

The host unit was synthesized and placed alone at a third above each of its clocks: bridge and sdram at 133.33 MHz, engine at 120 MHz and link at 200 MHz. It meets every clock on three seeds, with the bridge clock the closest. All figures are from commit 29838d7 with the common library of that commit.

```
yosys -p "read_slang rtl/common/*.sv rtl/host/counter_snapshot.sv rtl/host/host_bridge.sv \
    rtl/host/host_packet.sv rtl/host/host_registers.sv rtl/host/host_flash.sv rtl/host/host_unit.sv \
    --top host_unit; synth_ecp5 -nowidelut -top host_unit -json host.json; stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json host.json --sdc host.sdc \
    --out-of-context --placer static --seed N --report host_report.json
```

`host.sdc` gives 7.5 ns to `bridge_clock` and `sdram_clock`, 8.333 ns to `engine_clock` and 5.0 ns to `link_clock`.

## Cause and fix

The first run reached 99.46 MHz on the bridge clock. Block RAM reads end late in their cycle (4.1 to 4.3 ns clock to output), and the status log and the flash buffer both used the output in the same cycle.

| Run | bridge clock | Critical path | Fix |
|---|---|---|---|
| 1 | 99.46 MHz | status log read to entry update to counters | log output registered, an update takes three cycles |
| 2 | 132.77 MHz | flash buffer read to the register read mux | buffer output registered, buffer reads answer a cycle later |
| 3 | 130.14 MHz | receive buffer to header decode to parser state | output register on the receive buffer |
| 4 | 136.33 MHz | register address to read mux to reply | read value registered, replies a cycle later |
| 5 | 137.59 MHz | register address to the log memory address | log addressed from the stage register only |
| 6 | 135.35 MHz | flash buffer read to the SPI shift register | buffer word registered for the SPI engine too |
| 7 | 141.76 MHz | parser state to counters and image FIFO ready | none needed |

## Result

| Seed | bridge (133.33) | sdram (133.33) | engine (120.00) | link (200.00) |
|---|---|---|---|---|
| 1 | 141.76 MHz | 239.98 MHz | 236.41 MHz | 347.71 MHz |
| 2 | 141.98 MHz | 238.04 MHz | 213.90 MHz | 394.94 MHz |
| 3 | 144.45 MHz | 241.55 MHz | 216.92 MHz | 357.53 MHz |

```
Info: Max frequency for clock 'bridge_clock': 141.76 MHz (PASS at 133.33 MHz)
Info: Max delay posedge engine_clock -> posedge bridge_clock: 1.37 ns
Info: Max delay posedge link_clock   -> posedge bridge_clock: 1.36 ns
Info: Max delay posedge sdram_clock  -> posedge bridge_clock: 1.26 ns
```

Resources: 1,693 LUT4, 300 CCU2C, 17 TRELLIS_DPR16X4, 2,060 flip-flops and 4 DP16KD (2,537 TRELLIS_COMB after packing), within the plan's 2,500 LUTs and 8 block RAMs for the host port. The block RAMs are the two event FIFOs, the status log and the flash page buffer.

The bridge clock keeps only 6% margin over the one-third target. Hold and the I/O paths were not checked: this nextpnr reports no hold figures, and out of context there are no pins.

## After the start-count re-base

The packet parser gained the re-base of its start count: two flags, a 6-bit add of 32 to the snapshot's count and the count field of the abort word. `FREE_SPACE` bit 31 now also shows the re-base in progress. We reran seed 1 with the flow above at commit 1288a96, common library of that commit, and the unit meets every clock.

| Commit, seed 1 | bridge (133.33) | sdram (133.33) | engine (120.00) | link (200.00) | LUT4 | CCU2C | Flip-flops | DP16KD |
|---|---|---|---|---|---|---|---|---|
| 29838d7 | 141.76 MHz | 239.98 MHz | 236.41 MHz | 347.71 MHz | 1,693 | 300 | 2,060 | 4 |
| 1288a96 | 143.62 MHz | 229.94 MHz | 224.11 MHz | 428.63 MHz | 1,707 | 300 | 2,070 | 4 |

```
Info: Max frequency for clock  'sdram_clock': 229.94 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock   'link_clock': 428.63 MHz (PASS at 200.00 MHz)
Info: Max frequency for clock 'engine_clock': 224.11 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock 'bridge_clock': 143.62 MHz (PASS at 133.33 MHz)
```

The critical path (6.96 ns) now runs from the register address through the read selection into the registered read value, which the change did not touch. The bridge clock keeps 7.7% over the target. Seeds 2 and 3 were not rerun, and hold and the I/O paths remain unchecked as above.

## After the register reset values and release 1.0

The host unit's data registers in asynchronous-reset blocks gained reset values (47376b4) and `VERSION` reads 0x0100 (3ba9519). The flow above is now `sim/host/ooc.sh`, which writes `host.sdc` and runs Yosys and nextpnr for one seed. We ran seeds 1 to 3 at bd0f9e0, whose host RTL is that of 3ba9519, and the same script on an export of 144ad5b for comparison.

```
SEED=N sim/host/ooc.sh build/host/ooc-seedN
```

| Seed | bridge (133.33), 144ad5b | bridge, bd0f9e0 | sdram (133.33) | engine (120.00) | link (200.00) |
|---|---|---|---|---|---|
| 1 | 143.62 MHz | 134.64 MHz | 220.75 MHz | 212.99 MHz | 386.10 MHz |
| 2 | 139.74 MHz | 142.25 MHz | 205.42 MHz | 227.69 MHz | 359.45 MHz |
| 3 | 129.25 MHz (fail) | 149.61 MHz | 224.87 MHz | 195.73 MHz | 313.09 MHz |

The other three clocks are those of bd0f9e0. Every clock passes on all three seeds at bd0f9e0, while 144ad5b missed the bridge clock on seed 3 (a carry chain of the packet parser into the image FIFO's write data).

```
Info: Max frequency for clock 'bridge_clock': 134.64 MHz (PASS at 133.33 MHz)
Info: Critical path report for clock 'bridge_clock' (posedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source packet.register_address_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_3_Q_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  7.43 Source sdram_event_fifo.read_flush_LUT4_C_Z_LUT4_Z_A_TRELLIS_FF_Q.CE
Info: 1.65 ns logic, 5.77 ns routing
```

On seed 1 the path (7.43 ns) runs from the register address through the register-ready and log-idle terms into the event FIFO's read enable. Its eight levels are those of 144ad5b, and 5.77 ns of it is routing, so the seed-to-seed spread of 15 MHz is placement. The worst seed keeps 1.0% over the target, against a failing seed before.

Resources: 1,748 LUT4, 300 CCU2C, 17 TRELLIS_DPR16X4, 2,070 flip-flops and 4 DP16KD (2,592 TRELLIS_COMB after packing), 41 LUT4 more than at 1288a96. Hold and the I/O paths remain unchecked as above.

## After the ready bits follow the log sweep

`PORT_STATUS` bit 0 and `FREE_SPACE` bit 30 came from the synchronized `memory_ready` alone, while image starts were let through by `memory_ok`, which also waits for the status log sweep after a loss of the SDRAM side. A host that started an image as soon as bit 0 was set had it refused for up to about 10 us. Both bits now show `memory_ok` (2cda747), so the port reads ready exactly when it takes a start.

That change alone moved placement enough for seed 2 to miss the bridge clock. We reran seeds 1 to 3 side by side with the same script at 2cda747, dd947b1 and c987e25, each on the working tree of that commit with its own common library.

```
SEED=N sh sim/host/ooc.sh build/host/ooc-seedN
```

| Seed | bridge (133.33), 2cda747 | bridge, dd947b1 | bridge, c987e25 | sdram (133.33) | engine (120.00) | link (200.00) |
|---|---|---|---|---|---|---|
| 1 | 138.62 MHz | 141.30 MHz | 140.55 MHz | 227.17 MHz | 219.64 MHz | 371.06 MHz |
| 2 | 131.75 MHz (fail) | 144.82 MHz | 142.80 MHz | 218.01 MHz | 211.64 MHz | 350.63 MHz |
| 3 | 137.16 MHz | 142.27 MHz | 144.15 MHz | 218.58 MHz | 215.66 MHz | 336.81 MHz |

The other three clocks are those of c987e25. They passed on every seed at the two earlier commits too (sdram 198.22 to 239.81, engine 202.02 to 235.13, link 337.84 to 399.52 MHz).

```
ERROR: Max frequency for clock 'bridge_clock': 131.75 MHz (FAIL at 133.33 MHz)
Info:   clk-to-q  0.40  0.40 Source packet.register_address_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_2_Q_TRELLIS_FF_Q.Q
Info:      setup  0.29  7.59 Source registers.read_value_q_TRELLIS_FF_Q_25.LSR
Info: 1.76 ns logic, 5.83 ns routing
```

The failing path (seed 2 at 2cda747, 7.59 ns) ran from the register address through the 12-bit address compare and the 22-way read selection into the registered read value, six LUT levels, the same path that led at 1288a96. dd947b1 decoded the address into one-hot selects registered a cycle after the read was taken, with the read value an AND-OR of the selected sources. That met timing but made plain reads answer a cycle later, and the top-level `resets` test then lost the IDENT read that it queues during a bridge reset (below). c987e25 takes the same selects as the parser loads the address, from the receive word, so reads answer in the same cycle as at 2cda747.

```
Info: Max frequency for clock 'bridge_clock': 140.55 MHz (PASS at 133.33 MHz)
Info:   clk-to-q  0.40  0.40 Source packet.count_bad_word_TRELLIS_FF_Q_DI_LUT4_Z_A_LUT4_B_Z_TRELLIS_FF_CE_2_Q_TRELLIS_FF_Q.Q
Info:      setup  0.00  7.11 Source image_write_ready_LUT4_C_2_Z_LUT4_Z_B_TRELLIS_FF_Q_1.DI
Info: 2.92 ns logic, 4.20 ns routing
```

At c987e25 the worst seed runs from the parser's bad-word flag through a carry chain into the image FIFO's write side and keeps 5.4% over the target, against 1.0% at bd0f9e0. Seeds 2 and 3 end in the flash command refusal and a counter's carry chain.

Resources at c987e25: 1,724 LUT4, 300 CCU2C, 17 TRELLIS_DPR16X4, 2,092 flip-flops and 4 DP16KD (2,568 TRELLIS_COMB after packing), 24 LUT4 fewer and 22 flip-flops more than at bd0f9e0. Hold and the I/O paths remain unchecked as above.

### Tests of the change

| Check | Before the change | 2cda747 | dd947b1 | c987e25 |
|---|---|---|---|---|
| `make -C sim first-cycle` | `host_prompt_start` fails at 37fd0cf (`runs/first-cycle-37fd0cf.md`) | 66 of 68 pass | 66 of 68 pass | 66 of 68 pass |
| `make -C sim/host run` | fails with the short-loss steps (planted copy below) | passes | passes | passes |
| `make -C sim/host planted` | not rerun | not run | fails as it must | not rerun |
| `make lint` | not rerun | no warning | no warning | no warning |
| `resets` of `make -C sim sim-short` | fails at 418ff29, one error | fails, the same error | fails, the same error and a lost read | fails, the same error only |
| other seven short top-level tests | not rerun | not run | pass | pass |

At every commit the two runs missing from the first-cycle count are `sdram` and `sdram_fast_engine`, and `host_prompt_start` passes. `make -C sim sim-short` then stops at its first-cycle step with `No rule to make target 'first-cycle'`, because the recursive make runs from the repository root, so we ran `make -C sim first-cycle` on its own.

The host unit testbench gained two short losses of the SDRAM side (20 sdram cycles). After each, it polls `PORT_STATUS` bit 0 or `FREE_SPACE` bit 30 until it reads ready, starts an image at once and expects it received and forwarded whole. With `host_registers.sv` of 418ff29 the first loss fails (`image started on PORT_STATUS ready: 00000005, expected 00000001`), and with bit 30 alone put back on `memory_ready` the second fails (`image started on FREE_SPACE ready: 00000005, expected 00000001`). Both planted copies were built apart from the tree and are not committed.

The other two first-cycle runs, `sdram` and `sdram_fast_engine`, fail. Their binary contains none of the host files, so they fail alike without this change (not rerun at 418ff29). The SDRAM model reports a precharge (`command 0010`) with clock enable low or on the power-down exit edge, once and five times, after a park of the part. They are listed as known failures and are not fixed here.

The top-level `resets` test fails at 418ff29 and at 2cda747 with one error, `all_clusters/0 after engine reset during a table load: log state 6 mask 4000, expected state 4 mask 0000`, and it is not in the top-level known failures. At dd947b1 it also lost the IDENT read queued six cycles after the bridge-reset write. A traced copy of the testbench (not committed) showed why. The card still held the key and `CONTROL` writes in its receive buffer when the read arrived, started a read burst two cycles before the reset asserted and took the read's header, so the reset cut the packet and the card saw only the address word. The card behaves as the specification says for a packet cut by a bridge reset, and the test's six-cycle wait does not ensure that the read arrives after the reset. The extra read cycle had only moved the random stalls of the bridge model.
