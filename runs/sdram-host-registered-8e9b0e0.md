# SDRAM and host units with registered decisions (8e9b0e0)

The release run left the upgrade build short on the sdram clock (92.2 MHz on one seed) and on the bridge clock (97.8 MHz on another), while the shipping build passed. Both units had paths of six to nine LUT levels between flops, most of their delay routing, so any placement that spread the unit lost the clock. The worst were:

- the ring's start fit (a 24-bit compare of free space against the start's words) into the record write,
- `memory_ready`, a gate of two flops, into the gather push and from there into the tail test,
- the ring's task priority, which read a 64-way `released` multiplexer and three pointer compares in the cycle of the pick,
- the readers' request lookup, a 25-way multiplexer on the held reader number, with `-nowidelut` five LUT levels deep,
- the host registers' log entry compare into the counters, the event FIFO's ready behind the whole log priority, the register address compares into the flash command, and the packet timer compare into the image FIFO write,
- the bridge's `txe_n` pad register, 95 tiles from the sequencer that reads it.

## Fix

Each decision is now a flop, or sits one or two LUTs behind flops.

| Unit | Change | Cycle cost |
|---|---|---|
| ring | start fit registered while the start waits for its number word, start words formed as the start is picked | none |
| ring | `memory_ready` registered, a push needs the head word's data flag, the mode and one flag (`gather_open`) | `memory_ready` rises a cycle later |
| ring | each task condition registered before the priority pick, pick after two idle cycles | one cycle per task |
| ring | abort drain tests a registered empty flag, last word of an image from a registered flag | none |
| readers | held reader decoded to one-hot, lookup as an AND-OR over it, grant updates from `grant_onehot` | one cycle per request |
| registers | write selects decoded at address load, flash command and counter steps registered | command and counts a cycle later |
| registers | log entry tests registered from `log_q`, `event_open` flop gates the event FIFOs | a log operation takes five cycles, was four |
| packet | `timed_out`, image-left and data-need registered | none |
| bridge | `txe_n` registered once more beside the sequencer, one more write wait state | a reply word takes five cycles, was four |

The pinout and the top level are unchanged.

## Runs

Each unit alone at a third above its clocks, seeds 1 to 3, with `sim/host/ooc.sh` given `UPGRADE_SLOT` for the upgrade build. "Before" is an export of 2f69509, "after" the working tree of 8e9b0e0. The scripts now name `--threads 1`, which gave the same figures on host seed 1.

```
SEED=N sim/sdram/ooc.sh build/ooc-new/sdram-sN
SEED=N UPGRADE_SLOT=U sim/host/ooc.sh build/ooc-new/host-sN
```

| Seed | sdram unit, sdram clock (133.33), before | after | host unit, bridge clock (133.33), before | after | upgrade host unit, before | after |
|---|---|---|---|---|---|---|
| 1 | 147.36 MHz | 168.49 MHz | 136.56 MHz | 163.72 MHz | 145.39 MHz | 163.69 MHz |
| 2 | 145.60 MHz | 166.44 MHz | 149.28 MHz | 165.23 MHz | 150.08 MHz | 159.77 MHz |
| 3 | 142.29 MHz | 167.87 MHz | 142.03 MHz | 151.93 MHz | 145.05 MHz | 154.49 MHz |

The other clocks of both units pass on every run (after: sdram unit bridge clock 194.48 to 212.31, engine 205.42 to 226.40 MHz; host unit sdram clock 183.62 to 200.12, engine 176.55 to 203.58, link 337.04 to 442.48 MHz). The worst seed's margin at 133 MHz grows from 6.7% to 24.8% for the SDRAM unit and from 2.4% to 13.9% for the host unit.

Before, on sdram seed 1 and host seed 1:

```
Info:   clk-to-q  0.40  0.40 Source ring.gather_write_pointer_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  6.79 Source engine_abort_ack_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_D_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_CE.CE
Info: 2.09 ns logic, 4.70 ns routing
Info:   clk-to-q  0.40  0.40 Source registers.stage_busy_TRELLIS_FF_Q.Q
Info:      setup  0.00  7.32 Source control_event_fifo.read_flush_LUT4_C_Z_TRELLIS_FF_Q.CE
Info: 1.65 ns logic, 5.67 ns routing
```

After, the SDRAM unit ends in the registered start fit on seeds 1 and 3 and in the image buffer pop on seed 2. On seeds 1 and 2 the host unit ends in the flash page buffer's block RAM output (4.26 ns of clock to output), and on seed 3 in three LUTs from the receive word into the packet's image FIFO write.

```
Info:   clk-to-q  0.40  0.40 Source ring.record_read_TRELLIS_FF_Q_21.Q
Info:      setup  0.00  5.93 Source ring.start_fits_TRELLIS_FF_Q_DI_LUT4_Z_B_CCU2C_COUT_A0_LUT4_C_Z_LUT4_Z_21_C_TRELLIS_FF_Q.DI
Info: 2.35 ns logic, 3.59 ns routing
Info:   clk-to-q  0.40  0.40 Source bridge.receive_data_TRELLIS_FF_Q_6.Q
Info:      setup  0.00  6.58 Source image_write_data_LUT4_Z_13_B_TRELLIS_FF_Q.DI
Info: 1.65 ns logic, 4.93 ns routing
```

Resources on seed 1 (Yosys):

| Unit | LUT4 before | after | flip-flops before | after |
|---|---|---|---|---|
| sdram_unit | 2,354 | 2,202 | 2,520 | 2,560 |
| host_unit | 1,774 | 1,696 | 2,103 | 2,140 |
| host_unit, upgrade | 1,745 | 1,710 | 2,103 | 2,140 |

## Whole design, upgrade build

We synthesized the upgrade build at 8e9b0e0 (`make synth-upgrade`, pins checked) and placed and routed it on seeds 1 and 3, the two seeds that lost the sdram and bridge clocks in the release run, with the release flow's own rule.

```
make build/pnr-upgrade/seedN/status PNR_NETLIST=build/synth-upgrade/diskos.json PNR_DIR=build/pnr-upgrade SEED=N
python3 flow/timing_report.py --summary --committed 1 build/pnr-upgrade/seed1 build/pnr-upgrade/seed3
```

| Seed | sdram (100), release | 8e9b0e0 | bridge (100), release | 8e9b0e0 | engine (90), 8e9b0e0 | link (150), 8e9b0e0 |
|---|---|---|---|---|---|---|
| 1 | 92.22 | 128.14 | 111.69 | 115.94 | 90.33 | 136.95 (fail) |
| 3 | 110.16 | 115.14 | 97.80 | 107.32 | 77.17 (fail) | 136.31 (fail) |

Figures in MHz, release figures from the release 2.0 record. No hold violation is reported on either run. Both units now close on both seeds, but neither run closes every clock, because the link clock misses on both (118.79 and 128.93 MHz at release) and the engine clock on seed 3 (88.21 MHz at release, 86.51 on seed 1). Those paths lie outside the SDRAM and host units. The sdram clock's worst path now runs from the readers' burst registers into the ring's record memory output and event register, and the bridge clock's from the event FIFO flush and the flash window into the host registers. Both are three or four LUTs with 6 to 8 ns of routing.

```
Info:   clk-to-q  0.40  0.40 Source core.sdram.readers.burst_write_LUT4_B_Z_LUT4_D_Z_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_Q_TRELLIS_FF_Q.Q
Info:      setup  0.00  8.69 Source core.sdram.ring.event_data_TRELLIS_FF_Q_18.CE
Info: 1.65 ns logic, 7.03 ns routing
```

## Whole design, shipping build

The shipping build at 8e9b0e0 (`make synth`, pins checked) on the committed seed 1 misses three clocks, where the release closed every clock on it:

| Seed | sdram (100), release | 8e9b0e0 | bridge (100), release | 8e9b0e0 | engine (90), release | 8e9b0e0 | link (150), release | 8e9b0e0 |
|---|---|---|---|---|---|---|---|---|
| 1 | 111.96 | 115.90 | 121.42 | 75.47 (fail) | 90.07 | 73.20 (fail) | 152.32 | 125.98 (fail) |
| 2 | 115.73 | 130.21 | 108.77 | 114.35 | 83.94 (fail) | 91.01 | 144.36 (fail) | 141.76 (fail) |
| 4 | 107.02 | 122.79 | 109.23 | 111.43 | 94.23 | 86.87 (fail) | 150.85 | 113.83 (fail) |

The router needed 906 iterations to clear its overuse on this placement, against 110 and 89 on the two upgrade runs above, and the failing paths are almost all routing. The bridge path is the key flag into the registered read value, 1.12 ns of logic and 12.14 ns of routing, with one hop of 7.20 ns across about ten tiles. The engine path has 11.86 ns of routing.

```
Info:   clk-to-q  0.40  0.40 Source core.host.registers.key_armed_LUT4_D_Z_TRELLIS_FF_Q_1_DI_LUT4_Z_D_LUT4_D_1_Z_TRELLIS_FF_DI.Q
Info: 1.12 ns logic, 12.14 ns routing
```

On seeds 2 and 4 the router cleared its overuse in 79 and 99 iterations, and the sdram and bridge clocks gain 2 to 15 MHz over the release. No hold violation is reported on any of the three runs. The shipping build now closes every clock on none of seeds 1, 2 and 4, where the release closed seeds 1 and 4. The misses are in the engine and link clocks, outside both units, and in the bridge clock on seed 1's congested route. The new placement has cost the shipping build its closing seeds, so this change must not land as a release without a new seed sweep or a fix in the engine and link paths.

## Tests

| Check | Result at 8e9b0e0 |
|---|---|
| `make -C sim/sdram run` | passes, writer 115.5 MB/s, readers 224.9 MB/s, 85.1% of cycles carry data |
| `make -C sim/sdram run-full` | passes in 230 s, 10,000 words of a refused image in 100,208 ns with no wait |
| `make -C sim/sdram planted` | every planted controller fails as it must |
| `make -C sim/host run` | passes |
| `make -C sim/host planted` | the short timeout fails as it must |
| `make -C sim/control test` | 98 of 98 pass |
| `make -C sim sim-short` | 12 of 12 top-level tests pass, boot passes, first-cycle 89 pass with its 1 listed known failure (`rings_phases_strict`) |
| `make -C sim sim-short-upgrade` | 3 of 3 pass |
| `make mutants` | 6 of 6 planted faults caught, M02 stays listed as equivalent, 475 s |
| `make lint` | no warning |
| `make test` | 432 pass |

## Not checked

Seeds 2 and 4 of the upgrade build and seed 3 of the shipping build were not rerun. The full-length rate runs (`make -C sim sim-full` and its upgrade twin) were not run, and the unit testbench's rate test stands in for them on the SDRAM side. Hold and the I/O paths remain unchecked out of context. `rxf_n` and the read data still come straight from their pad registers, because a further register there would move the read window that the receive buffer's eight-word margin is sized for.
