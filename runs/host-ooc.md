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
