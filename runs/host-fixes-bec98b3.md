# Host port: control events through an engine-domain reset, and the flash window after a cut erase

Two faults of release 2.1 (607d89e) in the host unit, mended at 3d8789d (flash window) and bec98b3 (control event FIFO). 1974d10 moves the first-cycle planted faults to the new lines. The RTL of 1974d10 is that of bec98b3.

## Control event FIFO

`control_event_fifo` took `engine_reset` as its write reset, and a write reset of `dc_fifo` flushes both sides. Control offers the done event and the ring release of a retired image in the same cycle. When an engine-domain reset followed within a few tens of nanoseconds, the event was flushed from the FIFO while the release had already reached the ring, so the ring's engine abort reported the image only released and its log entry stayed opened.

The write side now takes the bridge-domain reset through a `reset_sync` on the engine clock (`host.read_reset_sync`), so configuration and a bridge-side reset still empty the FIFO, and an engine-domain reset leaves it alone. Control clears its event valid with a synchronous reset, so what it drives at the edge where its reset arrives may be torn, and from the next edge it drives valid low. A one-word intake register therefore sits in front of the FIFO. The port's ready is `!control_hold && intake_ready`, where `control_hold` is set asynchronously by `engine_reset` and falls one edge after it, so the port refuses from the moment the reset asserts to the first cycle after it ends. Only `intake_valid` sees that level, and the data register and the FIFO's pointers and RAM write take synchronous enables only. The register passes a word a cycle whenever the FIFO can take one.

The first attempt let the register take a word while it was empty whatever the FIFO's state. The first-cycle host runs failed on it (`control_event_ready high 5 engine edges into a bridge reset`, and `image 1 done after a bridge reset: log state 2`), because the register took the opened event during the bridge reset that also held `intake_valid` clear. Ready now follows the FIFO's own `write_ready`.

### Crossings that carry a final event or a release

| Crossing | Carries | Loss at a source-side reset | Result |
|---|---|---|---|
| control to host, `control_event_fifo` (`dc_fifo`) | opened, done, aborted | engine reset flushed taken events | mended |
| ring to host, `sdram_event_fifo` (`dc_fifo`) | stored, refused, aborted, released | SDRAM reset flushes taken events | not changed, see below |
| control to ring, `release_crossing` (`handshake`) | release | none: a source reset leaves `request` alone, and the ring drops a release that arrives after its engine abort freed the image (`RELEASE_READ` with `scan == sent`) | no loss |
| ring to control, `complete_fifo` (`dc_fifo`) | complete images, no event | images flushed here are reported aborted by the ring's engine abort or by control and the log sweep | no loss of an end |
| control to ring, `request_fifo` (`dc_fifo`) | read requests | none that ends an image | not affected |
| link to control, `acked_fifo` (`dc_fifo`) | acknowledgements | a link reset flushes beats in flight but touches every listed image, which retires aborted | no loss of an end |
| three `counter_snapshot` handshakes | counters | none | not affected |
| host to ring, `image_fifo` (`dc_fifo`) | image words | a bridge reset is followed by the port's abort word | not affected |
| abort requests and acknowledges (`sync_bit`) | four-phase levels | none | not affected |

The SDRAM event FIFO loses the ring's events when the SDRAM domain resets, but the same reset drops `memory_ready`, and the log sweep then closes every open entry as aborted. Every image still ends. A refused event lost this way ends its image as aborted instead, and a done entry can miss bit 19 of a ring that the reset has emptied. Keeping those words would also need an intake in front of the ring's `event_valid`, which has an asynchronous reset, and every image ends without it.

## Flash window

`host_flash.sv` started every command from `IDLE`. A bridge-domain reset that cut a program or erase left the part busy for up to 2 s (assumed) with no record in the window, and a busy SPI NOR part ignores every command but a status read. A page read then filled the buffer with 0xFF, and a page program was dropped and later reported done.

Every command now polls the status register first, through the existing poll states and the same give-up time (2^`POLL_LIMIT_LOG2` poll cycles), and goes on only once write-in-progress is clear. A part still busy at the give-up time ends the command with the timeout flag, unsent. The poll and its gap take about 140 cycles (1.4 us) against 166 us for a page read. A command can now wait two give-up times, one before and one after it.

The host testbench's own flash model (`sim/host/flash_model.sv`) now ignores a command while busy, as the part does, and still counts it. `sim/models/spi_flash.sv` was not changed.

## Tests

| Check | 607d89e RTL, new benches | bec98b3 |
|---|---|---|
| `host_unit_tb`, cut erase (6 and 26 us, then read and program) | 131 errors, `command 03 while busy`, `FLASH_BUFFER` reads `ffffffff` | 0 errors |
| `host_unit_tb`, done event then engine reset 0 to 35 ns later, 8 images | 16 errors (every image) | 0 errors |
| `flash_window_tb` | 5 errors, `read while the part still erases: timeout flag 0, expected 1` | passes |
| first-cycle host runs, 7 engine resets after a done event each | 6 of 6 fail, `image 2 done just before an engine reset: log state 2, expected 4 (entry 00120002)` | 6 of 6 pass |
| whole first-cycle set | not rerun | 95 passed, 4 known failures |
| `make -C sim/host planted` | not rerun | fails as it must |
| first-cycle planted host faults (1974d10) | - | both caught, 2 of 2 runs each |
| `make lint` | not rerun | no warning |

The 607d89e column ran the new benches on an export of 607d89e (`git archive 607d89e`), with the Verilator commands of `sim/host/Makefile` and `make -C sim/first_cycle BUILD=... RTL_ROOT=<export>/rtl`. The bec98b3 column ran

```
make -C sim/host run
make -j2 -C sim/first_cycle BUILD=$PWD/build/sim/first_cycle RTL_ROOT=$PWD/rtl run
python3 sim/first_cycle/planted.py --only host_control_events_through_reset
python3 sim/first_cycle/planted.py --only host_control_events_flushed_by_engine_reset
```

The first-cycle set ran with `-j2` in place of the `-j3` of `make -C sim first-cycle`, to keep to two builds at once.

`SIM_JOBS=2 make -C sim sim-short` at 1974d10 passes: the four model self-tests, all 16 short top-level tests (`flash` with `spi_flash: 2 reads, 1 programs, 1 erases, 0 golden-region writes, 0 errors`), `tb_boot` (`PASS tb_boot boot`, three fallbacks) and the first-cycle set again (95 passed, 4 known failures). The upgrade build's short tests were not run.

## Timing out of context

```
SEED=N sh sim/host/ooc.sh build/host/ooc-<commit>-sN
```

run on an export of 607d89e and on the tree of bec98b3, clocks a third above their targets.

| Seed | bridge (133.33), 607d89e | bridge, bec98b3 | sdram (133.33), 607d89e / bec98b3 | engine (120.00), 607d89e / bec98b3 | link (200.00), 607d89e / bec98b3 |
|---|---|---|---|---|---|
| 1 | 159.92 MHz | 151.10 MHz | 197.01 / 189.75 MHz | 189.21 / 200.36 MHz | 342.47 / 321.34 MHz |
| 2 | 155.23 MHz | 158.33 MHz | 193.50 / 202.47 MHz | 191.90 / 199.44 MHz | 342.00 / 352.98 MHz |
| 3 | 155.91 MHz | 162.50 MHz | 196.43 / 185.60 MHz | 198.37 / 194.55 MHz | 347.95 / 313.77 MHz |

```
Info: Max frequency for clock 'bridge_clock': 151.10 MHz (PASS at 133.33 MHz)
Info:   clk-to-q  0.40  0.40 Source packet.register_address_load_LUT4_Z_C_TRELLIS_FF_Q_1.Q
Info: 2.03 ns logic, 4.58 ns routing
Info: Max frequency for clock 'engine_clock': 200.36 MHz (PASS at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source control_event_fifo.read_pointer_seen_TRELLIS_FF_Q.Q
Info: 2.31 ns logic, 2.68 ns routing
```

Every clock passes on every seed. The worst bridge figure (seed 1) runs through the packet parser and the others through the flash buffer read, as at 607d89e, and the engine clock ends in the FIFO's own room flags, not the intake. Resources at bec98b3: 1,725 LUT4, 310 CCU2C, 17 TRELLIS_DPR16X4, 2,183 flip-flops and 4 DP16KD (2,597 TRELLIS_COMB), against 1,741 LUT4 and 2,143 flip-flops at 607d89e. Hold and the I/O paths were not checked, as in the earlier host runs.

## Not checked, and weaknesses

- No zero-delay simulation can tear a word, so the intake's tear rule rests on review. It assumes that `intake_valid` resolves within one engine period, and that `control_hold` rises within one engine period of control's own reset copies, which are all set from `engine_reset`. The routed delays of those nets were not checked.
- Control offers the event and the release together. While the event port is not ready (the FIFO full, or flushing after a bridge reset for up to 251 ns), the release can move first, and an engine-domain reset then loses the event inside control, so the image stays opened. Not mended here.
- `handshake` lowers `source_ready` with `source_reset` through logic, so a source reset at the edge of a release beat can raise `request` with a torn `held_data`. Not mended here.
- The FIFO's write side no longer resets on a loss of engine PLL lock. A clock that glitches then could upset its pointers until the next bridge reset. Not analysed.
- The top-level tests for both faults belong to another branch and were not run here.
