# diskos-ans decode card FPGA image

The FPGA image of the decode card: a JPEG XL-profile entropy decoder in SystemVerilog for the LFE5U-85F, speed grade 8, CABGA756. The host writes codestreams over a 32-bit synchronous FIFO bridge, the card stages them in a 32 MB SDRAM ring, four engines decode six segments each at one token a cycle, and the tokens leave over a 14-pair LVDS link with credits and replay, at 340 million tokens a second.

One source gives two images. The shipping image goes in the flash's golden slot and decodes profile 0 (36 clusters). The upgrade image is the same RTL with `UPGRADE_SLOT` set on `diskos_top`, goes in the upgrade slot at 0x400000 and also decodes profile 1 (40 clusters, 157 P + 2 contexts). The pinout is the one frozen at release 1.0. Release 2.1 moves the output path's per-slot state into the engine domain (specification, Output path).

## Build and test

```
make -k -j4 ci
```

`.ci/run` runs this command: lint, Python tests, the short top-level, mixed-profile, boot and first-cycle tests of both builds, synthesis with the pin check, pack, and the planted faults. `make release` runs CI on a clean checkout, then the seed runs of both builds (`make pnr-seeds`, `make pnr-seeds-upgrade`), the flash image, the rate cases and full-length rate runs of both builds, coverage, the four-state run, the netlist smoke test and the Murphi link models (`make model`, Debian package `rumur`). Unit testbenches and `faults` and `planted` targets run by hand. `python3 flow/check_docs.py --max-bytes 200000` checks the documents.

`make pnr-seeds` routes the committed seed (`SEED` 4 or `UPGRADE_SEED` 1) and three others, the first three of 1 to 5. As `flow/timing_report.py --summary` applies it, the step fails when the committed seed misses a clock or another timing check, when none of the other three closes every clock, or when a run has no post-route timing report. Another missed seed does not fail it. The step then runs `make pnr` on the committed seed, whose timing, region, crossing and skew checks and bitstream each fail the step, and which the other seeds do not get.

## Status at release 2.1

`runs/release-ace8917.md` is `make release` from a clean clone of ace8917, the first release with the output path in the engine domain. Figures are from that record unless another is named. Two steps failed. `pnr-seeds` fails because shipping seeds 1 and 3 reach the 80-minute router time-out and leave no report, though the committed seed 4 and seed 2 close. `sim-icarus` failed to elaborate the frame FIFO's simulation assertions, and passes from a clean clone of 905575c, whose synthesized netlist is byte-identical. Release 2.0 figures are in `runs/release-c81682b.md`.

### Met

| Item | Shipping image | Upgrade image |
|---|---|---|
| Every clock, committed seed | seed 4: engine 100.64, link 155.62, SDRAM 127.55, bridge 108.64 MHz | seed 1: 96.89, 162.18, 124.98, 113.13 MHz |
| Every clock, other seeds | seed 2 (93.14, 162.55, 118.57, 107.92) | seeds 2, 3 and 4, so 4 of 4 |
| Link slack, release 2.0 beside | +0.240 and +0.514 ns (2.0: +0.102, +0.038) | +0.501, +0.968, +0.042, +0.228 ns (2.0: no seed closes) |
| Hold, routed checks | no violation, shortest path 0.413 ns; 0 of 6,323 link-region cells outside; 1,063 crossing endpoints, 0 problems; skew 0.0 ps | same checks pass on seed 1 |
| Pins and I/O standards | 130 ports on the frozen balls | same |
| Output rate, M tokens/s (2.0) | even 355.2 (355.3), skewed 353.1 (353.1), LZ77 352.7 (352.7), sparse 344.7 (344.9), mixed 351.9 (352.1), small 343.8 (344.2), every token matching | profile 1: 355.1, 352.8, 352.7, 344.5, 344.2; `small_p1` 344.5 |
| Input rate while decoding | 165.4 MB/s dense (316.4 M tokens/s out), 134.8 MB/s alternating (324.8 out) | 165.4 MB/s on `profile1_rate_dense` (316.5 out) |
| 40-cluster images of 18,000 tokens | | `small_p1` 344.5 M tokens/s; budget met with 0.9 us to spare (`runs/control-reader-hold-c6a172f.md`) |
| CI | 715 Python tests, 16 of 16 short tests, boot, 95 first-cycle runs and 4 listed, 6 of 6 planted faults (1,076 s) | 3 of 3 short tests and the profile mix |
| Link models | 6 runs up to 21,702,809 states, no error; 22 flawed variants fail | same |
| Coverage, four-state, netlist smoke | 97.6%; 332,631 checks at 905575c; 3,103 tokens matched | |
| Flash image | golden at 0 (1,437,286 bytes), upgrade at 0x400000 (1,444,065 bytes), IDCODE 0x41113043, boot addresses checked | |
| Units alone, a third above their clock | link with four frame FIFOs 208.94 to 213.72 MHz (`runs/link-ooc-897e9cd.md`); engine with rings and mover 128.30 to 137.21 MHz (`runs/engine-outpath-ooc-97e78f1.md`) | engine 128.14 to 135.10 MHz |
| Synthesis | 49,487 LUT4 sites, 137 DP16KD, 8 multipliers (`runs/synth-ace8917.md`) | 49,595; loop +0.1%, tables +4.2%, builder -0.5% |

### Open

| Item | Best figure | Run, commit |
|---|---|---|
| Shipping image, all four seeds reported | seeds 1 and 3 do not finish routing: 2,966 and 2,986 wires overused and rising at the 80-minute time-out | release, ace8917; `runs/pnr-sweep-a853d43.md` |
| Control alone at 120 MHz, three seeds of both builds | 5 of 6; shipping seed 2 119.47 MHz on a scheduler path | `runs/control-ooc-ace8917.md` |
| Sparse 24-group images in 256-token segments | 331.1 (profile 0) and 331.2 (profile 1) M tokens/s, listed | release, ace8917; `runs/rate-loss-c6a172f.md` |
| Engine-domain interfaces flop to flop | boundary round not merged | `runs/boundary-a3a5d85.md` |

## Known issues

- Closure still depends on the seed. At a853d43 the engine clock misses by 7 ps on shipping seed 5 and the bridge clock on upgrade seed 5, shipping seeds 1 and 3 do not route, and the committed seeds were chosen from that sweep (`runs/pnr-sweep-a853d43.md`).
- The framer takes exactly the link's 32 cycles a frame (`runs/link-ooc-897e9cd.md`), and `write_flushing` reaches the mover's commit from the left edge unregistered (`runs/engine-outpath-ooc-97e78f1.md`).
- The rings and mover add about 1,255 LUT4 sites an engine, against a few hundred planned, and the design grows from 44,409 to 49,487 LUT4 sites (`runs/synth-ace8917.md`).
- Control alone misses 120 MHz on one of six runs at ace8917 (`runs/control-ooc-ace8917.md`).
- The parse hold covers first loads only, parses wait while a fence is unanswered, and only `upgrade-budget` tests the hold (`runs/control-reader-hold-c6a172f.md`).
- Sparse images in 256-token segments are listed rate failures of both builds: a slot idles about 70 cycles a segment, 46.5 of them for its first fetch word, and a first burst granted ahead of the round robin gave only 332.5 M tokens/s (`runs/rate-loss-c6a172f.md`).
- Any 16 frames in a row must average 39.1 tokens for 340 M tokens/s, so an image 8 pixels tall runs at about 139 M (`runs/link-short-frames.md`).
- The frame FIFO's status outputs see a far reset up to one engine and five link cycles late (`frame_fifo_strict`), and it refuses a read in the three cycles after a head read (`frame_fifo_early`), both listed (`runs/output-path-mover-flush-5c5d673.md`).
- Segments assigned through purges with the link held still fill a ring's frame records and stall a slot: `make -C sim/engine_io output_path_purge_assign` fails on seed 22 and is kept out of the default run, with no run record yet. An abort after a FIFO flush can carry an index one above what the receiver saw, found by reasoning.
- Test limits: `link_reset_held` cannot run on the netlist, the scoreboard takes a late abort of a seen segment whether or not it was still open at the engine (`runs/top-output-path-4331b77.md`); `sim/first_cycle` accepts a listed run on any failure, and the output path bench ties `fence_request` low (`runs/output-path-tests-e17cac6.md`).
- No link model run has an engine reset beside line faults and a link reset, the pipeline model's flush run has no damaged word, and it was not rerun after the sender changes (`runs/link-models-19d7579.md`, `runs/link-ooc-897e9cd.md`).
- An engine reset that meets a link reset gives no reset frame, and 15 of 44 runs of `make -C sim/review overlap` are listed failures on it (review row 54, `runs/review-output-path-b7664b9.md`).
- A near-side reset still lowers a `dc_fifo` or `handshake` ready as it asserts and can tear the FIFO's write pointer or the handshake's word, found by reasoning. A far reset drops up to four FIFO writes or one handshake word taken in its window, and no bounded check covers a purge. `crossing_proof planted` misses the early clear in `dc_fifo`, and the flush bound was not derived again (`runs/crossings-2fffb16.md`).
- Planted faults missed: 2 of 16 in `make -C sim/control faults`, with `three_bits` caught on seeds 12 and 20 only (`runs/control-reader-hold-c6a172f.md`); `control_link_reset_unmarked` of the first-cycle set (`runs/first-cycle-planted-4475d67.md`); the early fence of `make -C sim/link test` on seed 2 (`runs/link-beat-port-c3c1601.md`); `accept_busy_reader` and an early fence in 7 of 36 settings of the interface checks (`runs/interface-checks-1c48985.md`).
- `engine_tables` and `engine_loop` are not proven equivalent across `UPGRADE_SLOT` (`runs/review-upgrade-7b49cdf.md`).
- Fenced numbers wait for the fence under receiver back-pressure, the 64-cycle hold is derived, a damaged beat naming a handed-out segment would count, and a last beat flushed by a link reset reports its image aborted (`runs/link-acks-55867f5.md`).
- The boundary round fails control run `overrun` seed 2 and is not merged (`runs/boundary-a3a5d85.md`). No assertion covers the registered SDRAM task pick (`runs/sdram-host-registered-8e9b0e0.md`).
- A beat queued behind a busy slot when an SDRAM reset cancels its words waits without end, which control never causes (`runs/testbench-fence-feeder-2c713d1.md`). A lost SDRAM PLL lock leaves an open row open (`runs/host-ooc.md`).
- The slot reader relies on four-byte fetch words (`runs/readme-status-4551104.md`).
- The golden fallback, pad timing, skew and clock networks rest on assumed figures (`runs/flash-boot-334582b.md`, `runs/release-c81682b.md`).
- The case manifest came after the pad ring and three rate cases after the RTL (`runs/rate-cases-f786a56.md`). Coverage counts line points per block (`runs/release-c81682b.md`).
- The fence check of review row 52 runs by hand (`make -C sim/review fence`) and is not bound into the CI testbench (`runs/review-output-path-b7664b9.md`).
- Yosys gives 1,016 warnings at ace8917, every one an unconnected shift input of a multiplier (`runs/release-ace8917.md`).
