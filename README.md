# diskos-ans decode card FPGA image

The FPGA image of the decode card: a JPEG XL-profile entropy decoder in SystemVerilog for the LFE5U-85F, speed grade 8, CABGA756. The host writes codestreams over a 32-bit synchronous FIFO bridge, the card stages them in a 32 MB SDRAM ring, four engines decode six segments each at one token a cycle, and the tokens leave over a 14-pair LVDS link with credits and replay, at 340 million tokens a second.

One source gives two images. The shipping image goes in the flash's golden slot and decodes profile 0 (36 clusters). The upgrade image is the same RTL with `UPGRADE_SLOT` set on `diskos_top`, goes in the upgrade slot at 0x400000 and also decodes profile 1 (40 clusters, 157 P + 2 contexts). The pinout is the one frozen at release 1.0. Release 2.1 moves the output path's per-slot state into the engine domain (specification, Output path).

## Build and test

```
make -k -j4 ci
```

`.ci/run` runs this command: lint, Python tests, the short top-level, mixed-profile, boot and first-cycle tests of both builds, synthesis with the pin check, pack, and the planted faults. `make release` runs CI on a clean checkout, then the seed runs of both builds (`make pnr-seeds`, `make pnr-seeds-upgrade`), the flash image, the rate cases and full-length rate runs of both builds, coverage, the four-state run, the netlist smoke test and the Murphi link models (`make model`, Debian package `rumur`). Unit testbenches and `faults` and `planted` targets run by hand. `python3 flow/check_docs.py --max-bytes 200000` checks the documents.

`make pnr-seeds` routes the committed seed (`SEED` or `UPGRADE_SEED`, both 1) and three others. As `flow/timing_report.py --summary` applies it, the step fails when the committed seed misses a clock or another timing check, when none of the other three closes every clock, or when a run has no post-route timing report. Another missed seed does not fail it. The step then runs `make pnr` on the committed seed, whose timing, region, crossing and skew checks and bitstream each fail the step, and which the other seeds do not get.

## Status at release 2.0

`runs/release-c81682b.md` is `make release` from a clean clone of c81682b. Its `pnr-seeds` step failed on the crossing check of the committed seed alone: seeds 1 and 4 close every clock, so the summary's rule was met, but the check reported the rings' 8 far-reset synchronizer stages as unlisted (0 problems with the row as corrected in a2269dd). `pnr-seeds-upgrade` failed because no seed closes, and on the same crossing check. Every other step passed. Figures are from that record unless another is named.

### Met

| Item | Shipping image | Upgrade image | Run, commit |
|---|---|---|---|
| Every clock, committed seed 1 | engine 90.07, link 152.32, SDRAM 111.96, bridge 121.42 MHz; no hold violation, shortest path 0.413 ns | see Open | release, c81682b |
| Every clock, a second seed | seed 4: 94.23, 150.85, 107.02, 109.23 MHz | see Open | release, c81682b |
| Region, crossing and skew checks, seeds 1 and 4 | 0 of 16,254 cells outside; 1,400 endpoints in 393 groups, 0 problems with the row of a2269dd; skew 0.0 ps, window 300 ps | crossings as shipping | release routes, a2269dd |
| Pins and I/O standards | 130 ports on the frozen balls | same | release CI |
| Output rate, 2 bits a token or less, M tokens/s | 355.3 even, 353.1 skewed, 352.7 LZ77, 344.9 sparse, 352.1 mixed, 344.2 small, every token matching | profile 1: 355.1, 353.0, 352.8, 345.0, 344.4 | release, c81682b |
| Input rate while decoding | 165.4 MB/s dense (316.4 M tokens/s out), 134.8 MB/s alternating (324.9 out) | 165.4 MB/s on `profile1_rate_dense` | release, c81682b |
| CI | 432 Python tests, 12 of 12 and 3 of 3 short tests, boot, 89 first-cycle runs and 1 known failure, 6 of 6 planted faults | included | release, c81682b (709 s) |
| Link models | 14,210,633, 469,036 and 1,420,810 states, no error; 15 flawed variants fail | same | release, c81682b |
| Upgrade and fallback, in simulation | | `VERSION` bit 16 after reboot; a bad CRC, IDCODE or erased slot boots golden (fallback assumed) | `tb_boot`, release CI |
| Coverage, four-state, netlist smoke | 97.3%; 332,598 checks; 3,103 tokens matched | | release, c81682b |
| Flash image | golden at 0 (1,337,009 bytes), upgrade at 0x400000 (1,340,059 bytes), IDCODE 0x41113043, boot addresses checked | | release, c81682b |
| Units alone, a third above their clock | engine 134.07 to 137.10, control 125.03 to 128.72, SDRAM 142.29 to 147.36 MHz | loop 127.73 to 141.00, control 125.71 to 131.58 MHz | `runs/upgrade-ooc-296da8c.md`, `runs/sdram-fetch-copies-75a7636.md` |
| Growth of context and table units, 10% at most | | +0.3% loop, +4.2% tables, +1.1% builder | `runs/upgrade-growth-2bdac9a.md` |
| Profile-1 case set fixed before the RTL | | SHA-256 manifest | `runs/cases-profile1-eea81dc.md` |

### Open

| Item | Best figure | Run, commit |
|---|---|---|
| Shipping image, every clock on all four seeds | seeds 2 and 3 miss (engine 83.94 and 83.20, link 144.36 and 137.85 MHz) | release, c81682b |
| Upgrade image, every clock (missed after three attempts) | no seed closes: engine 88.21 and link 139.72 MHz at best, SDRAM 92.22 MHz on seed 1, bridge 97.80 MHz on seed 3. At cdc3139 seed 2 misses the link alone, at 148.83 MHz | release, c81682b; `runs/pnr-sweep-cdc3139.md` |
| Link alone at 200 MHz | with its rings 179.3 MHz at best; with the four frame FIFOs 208.94, 213.72 and 210.35 MHz on seeds 1 to 3 at 897e9cd | `runs/link-rings-ooc.md`; `runs/link-ooc-897e9cd.md` |
| 40-cluster images of 18,000 tokens at 340 M tokens/s | 3.2 us short at the release; met at c6a172f with the parse hold (0.9 us to spare, longest job 3,151 cycles; `small_p1` 344.5 M tokens/s), not yet in a release run | `runs/control-ooc.md`, run 25; `runs/control-reader-hold-c6a172f.md` |
| Sparse 24-group images in 256-token segments | 331.2 and 331.4 M tokens/s at c6a172f | `runs/rate-loss-c6a172f.md` |
| Engine-domain interfaces flop to flop | boundary round not merged | `runs/boundary-a3a5d85.md` |
| Joined RTL with the output path, short tests | `sim-short` passes at 4331b77 (16 top-level tests, boot, first-cycle 95 and 4 listed), with the 16 reset-sweep runs, 3 upgrade tests and the profile mix | `runs/top-output-path-4331b77.md` |
| Joined design with the output path, every clock | seeds 1 and 2 at 897e9cd: link 180.86 and 172.59 MHz, region and crossing checks pass; seed 1 misses the engine clock (82.99 MHz), seed 2 the bridge clock (94.63 MHz) | `runs/pnr-fifos-897e9cd.md` |

## Known issues

- Release closure depends on the seed (9 ps engine and 102 ps link slack on seed 1), and regions, anchors and three ring variants did not raise the link clock (`runs/pnr-sweep-cdc3139.md`, `runs/floorplan-144ad5b.md`).
- The joined design is routed on seeds 1 and 2 only, and neither closes every clock (`runs/pnr-fifos-897e9cd.md`). The framer takes exactly the link's 32 cycles a frame (`runs/link-ooc-897e9cd.md`), and `write_flushing` reaches the mover's commit from the left edge unregistered (`runs/engine-outpath-ooc-97e78f1.md`).
- The rings and mover add about 1,550 LUTs and 720 flip-flops an engine at 97e78f1, 6,200 LUTs for four, against a few hundred planned (`runs/engine-outpath-ooc-97e78f1.md`).
- Control alone misses its bars on some seeds: 196.93 MHz link clock at c6a172f, and with the fence wait of 6da32ef 119.47 MHz engine (seed 3) and 189.47 MHz link (seed 1) (`runs/control-reader-hold-c6a172f.md`, `runs/control-fence-ooc-6da32ef.md`).
- The parse hold covers first loads only, parses wait while a fence is unanswered, and only `upgrade-budget` tests the hold (`runs/control-reader-hold-c6a172f.md`).
- Sparse images in 256-token segments are listed rate failures of both builds: a slot idles about 70 cycles a segment, 46.5 of them for its first fetch word, and a first burst granted ahead of the round robin gave only 332.5 M tokens/s (`runs/rate-loss-c6a172f.md`).
- Any 16 frames in a row must average 39.1 tokens for 340 M tokens/s, so an image 8 pixels tall runs at about 139 M (`runs/link-short-frames.md`).
- The frame FIFO's status outputs see a far reset up to four cycles late (`frame_fifo_strict`), and it refuses a read in the three cycles after a head read (`frame_fifo_early`), both listed (`runs/output-path-mover-flush-5c5d673.md`).
- Segments assigned through purges with the link held still fill a ring's frame records and stall a slot: `make -C sim/engine_io output_path_purge_assign` fails on seed 22 and is kept out of the default run, with no run record yet. An abort after a FIFO flush can carry an index one above what the receiver saw, found by reasoning.
- Test limits: `link_reset_held` cannot run on the netlist, the scoreboard takes a late abort of a seen segment whether or not it was still open at the engine (`runs/top-output-path-4331b77.md`); `sim/first_cycle` accepts a listed run on any failure, and the output path bench ties `fence_request` low (`runs/output-path-tests-e17cac6.md`).
- No link model run has an engine reset beside line faults and a link reset, the pipeline model's flush run has no damaged word, and it was not rerun after the sender changes (`runs/link-models-19d7579.md`, `runs/link-ooc-897e9cd.md`).
- An engine reset that meets a link reset gives no reset frame, and 15 of 44 runs of `make -C sim/review overlap` are listed failures on it (review row 54, `runs/review-output-path-b7664b9.md`).
- A near-side reset still lowers a `dc_fifo` or `handshake` ready as it asserts and can tear the FIFO's write pointer or the handshake's word, found by reasoning. A far reset drops up to four FIFO writes or one handshake word taken in its window, and no bounded check covers a purge. `crossing_proof planted` misses the early clear in `dc_fifo`, the flush bound was not derived again, and the first-cycle run `reader_phase` is listed (`runs/crossings-2fffb16.md`).
- Planted faults missed: 2 of 16 in `make -C sim/control faults`, with `three_bits` caught on seeds 12 and 20 only (`runs/control-reader-hold-c6a172f.md`); `control_link_reset_unmarked` of the first-cycle set (`runs/first-cycle-planted-4475d67.md`); the early fence of `make -C sim/link test` on seed 2 (`runs/link-beat-port-c3c1601.md`); `accept_busy_reader` and an early fence in 7 of 36 settings of the interface checks (`runs/interface-checks-1c48985.md`).
- `engine_tables` and `engine_loop` are not proven equivalent across `UPGRADE_SLOT` (`runs/review-upgrade-7b49cdf.md`).
- Fenced numbers wait for the fence under receiver back-pressure, the 64-cycle hold is derived, a damaged beat naming a handed-out segment would count, and a last beat flushed by a link reset reports its image aborted (`runs/link-acks-55867f5.md`).
- The boundary round fails control run `overrun` seed 2 and is not merged (`runs/boundary-a3a5d85.md`). No assertion covers the registered SDRAM task pick (`runs/sdram-host-registered-8e9b0e0.md`).
- A beat queued behind a busy slot when an SDRAM reset cancels its words waits without end, which control never causes (`runs/testbench-fence-feeder-2c713d1.md`). A lost SDRAM PLL lock leaves an open row open (`runs/host-ooc.md`).
- The slot reader relies on four-byte fetch words (`runs/readme-status-4551104.md`).
- The golden fallback, pad timing, skew and clock networks rest on assumed figures (`runs/flash-boot-334582b.md`, `runs/release-c81682b.md`).
- The case manifest came after the pad ring and three rate cases after the RTL (`runs/rate-cases-f786a56.md`). Coverage counts line points per block (`runs/release-c81682b.md`).
- At the release the design took 44,409 and 44,423 LUT4 sites and 129 block RAMs, against the plan's 46,900 and 144, and Yosys warned 16 times on block-local temporaries of `output_rings` (`runs/readme-status-4551104.md`, `runs/synth-47376b4.md`).
