# diskos-ans decode card FPGA image

The FPGA image of the decode card: a JPEG XL-profile entropy decoder in SystemVerilog for the LFE5U-85F, speed grade 8, CABGA756. The host writes codestreams over a 32-bit synchronous FIFO bridge, the card stages them in a 32 MB SDRAM ring, four engines decode six segments each at one token a cycle, and the tokens leave over a 14-pair LVDS link with credits and replay, at 340 million tokens a second on images that meet the table builder's condition (specification, Budgets, Engine rate), such as images of 24 groups or more.

One source gives two images. The shipping image goes in the flash's golden slot and decodes profile 0 (36 clusters). The upgrade image is the same RTL with `UPGRADE_SLOT` set on `diskos_top`, goes in the upgrade slot at 0x400000 and also decodes profile 1 (40 clusters, 157 P + 2 contexts). The pinout is the one frozen at release 1.0.

## Build and test

```
make -k -j4 ci
```

`.ci/run` runs this command: lint, Python tests, the short top-level, mixed-profile, boot and first-cycle tests of both builds, synthesis with the pin check, pack, and the planted faults. `make release` runs CI on a clean checkout, then the seed runs of both builds (`make pnr-seeds`, `make pnr-seeds-upgrade`), the flash image, the rate cases and full-length rate runs of both builds, coverage, the four-state run, the netlist smoke test and the Murphi link models (`make model`, Debian package `rumur`). Unit testbenches and `faults` and `planted` targets run by hand. `python3 flow/check_docs.py --max-bytes 200000` checks the documents.

`make pnr-seeds` routes the committed seed (`SEED` 5 or `UPGRADE_SEED` 3) and three others, the first three of 1 to 5. As `flow/timing_report.py --summary` applies it, the step fails when the committed seed misses a clock or another timing check, when none of the other three closes every clock, or when a run has no post-route timing report. Another missed seed does not fail it. The step then runs `make pnr` on the committed seed, whose timing, region, crossing and skew checks and bitstream each fail the step, and which the other seeds do not get.

## Status at 32bee8e

`runs/release-32bee8e.md` is `make release` from a clean clone of 32bee8e; every step passes. Its RTL changes three things since release 0823dc6. The queue bar for images of fewer than 48 segments is kept per bank and read for the bank that the pick takes, so a small image in the engine's other bank no longer slows a large image of short segments (`runs/queue-bar-464ab55.md`; the new `alternate` rate cases fail on 49cb5e8 at 337.7 and 338.4 M tokens/s). The engine loop takes the fields that only the start mark reads a cycle after the accept, and the SDRAM unit has a reset copy for each of its blocks, so the upgrade build closes on 4 of 4 seeds (`runs/closure-a98be0e.md`).

Both images were placed and routed again; no ECO was made, and no ECO script is in the tree. Figures are from the release record unless another is named. `VERSION` still reads 0x0201.

### Met

| Item | Shipping image | Upgrade image |
|---|---|---|
| Every clock, committed seed | seed 5: engine 90.73, link 151.52, SDRAM 127.15, bridge 103.65 MHz | seed 3: 93.76, 166.97, 126.10, 114.81 MHz |
| Every clock, other seeds | seed 3 (95.68, 152.65, 125.74, 121.62), so 2 of 4 | seeds 1, 2 and 4 (engine 92.05, 91.47, 96.07), so 4 of 4 |
| Every seed routed | 4 of 4, none at the router time-out | 4 of 4 |
| Hold, routed checks | no violation; 0 region or pinned-block problems; 1,064 crossing endpoints, 0 problems; skew 0.0 ps | same checks pass on seed 3 |
| Pins and I/O standards | 130 ports on the frozen balls | same |
| Output rate, M tokens/s | even 358.2, skewed 357.9, LZ77 355.8, sparse 354.7, mixed 357.7, small 355.5, every token matching | profile 1: 358.2, 357.9, 355.8, 354.6, 355.5; `small_p1` 354.0 |
| Short segments, M tokens/s | 80-token 343.7, 128-token 349.2, 256- and 16-token 351.4, sparse 256-token 349.6 | profile 1: 342.6, 349.2, 351.8; sparse 350.3 |
| Large and small images alternating, M tokens/s (49cb5e8) | `alternate_p0` 348.9 (337.7) | `alternate_p1` 349.3 (338.4) |
| Few-group images, M tokens/s | `twogroup_p0` 348.5, `fewgroup_p0` 340.9, `narrow256_p0` 354.7, `wide3_p0` 358.7 | `twogroup_p1` 354.2, `fewgroup_mix` 340.8, `narrow256_p1` 354.9 |
| Input rate while decoding | 165.5 MB/s dense (317.2 M tokens/s out), 130.7 MB/s alternating (326.1 out) | 165.5 MB/s on `profile1_rate_dense` (317.3 out) |
| CI | 719 Python tests, 19 of 19 short tests, boot, 95 first-cycle runs and 4 listed, 6 of 6 planted faults | 3 of 3 short tests and the profile mix |
| Link models | 7 runs up to 22,789,078 states, no error; 23 flawed variants fail | same |
| Coverage, four-state, netlist smoke | 97.6%; 332,631 checks; 3,103 tokens matched | |
| Flash image | golden at 0 (1,481,547 bytes), upgrade at 0x400000 (1,482,069 bytes), IDCODE 0x41113043, boot addresses checked | |
| Units alone, a third above their clock | engine 132.03 and 134.34 MHz on seeds 1 and 2, control's engine clock 125.83 and 128.11 (`runs/closure-a98be0e.md`), link 205.13 to 221.83, host's bridge clock 151.10 or more (`runs/rate-overlap-5f54bf6.md`, `runs/link-epoch-12f5c14.md`, `runs/host-fixes-bec98b3.md`) | engine 136.48 and 136.15 MHz |
| Synthesis | 51,722 LUT4 sites, 137 DP16KD, 8 multipliers | 51,817 |

The few-group images above are outside the table builder's condition. Other images outside it can be slower: 160 x 128 two-group images at the 1,024-token cut leave at 297.7 M tokens/s (294.8 upgrade) (`runs/queue-bar-464ab55.md`).

### Open

| Item | Best figure | Run, commit |
|---|---|---|
| Control alone a third above every clock, two seeds of both builds | 2 of 4 at a98be0e; seed 1 shipping link 193.20 MHz, upgrade engine 118.05 MHz, both on table-builder paths | `runs/closure-a98be0e.md`, a98be0e |
| Engine-domain interfaces flop to flop | boundary round not merged | `runs/boundary-a3a5d85.md` |
| CI within 20 minutes | 1,832 s, beside other runs | release, 32bee8e |

## Known issues

- Closure depends on the seed: at a98be0e, 2 of 5 shipping seeds (3, 5) and 4 of 5 upgrade seeds close, and the shipping seeds that close keep 0.067 to 0.116 ns of link slack. The shipping misses are loop paths from the alias tables, the framer's head, and the bridge reset copy placed 9.7 ns from the host; engines 1 and 3 keep their offer and next entries beside control (`runs/closure-a98be0e.md`).
- `fewgroup` (one-plane images of about 25,000 tokens at 1.4 bits a token) passes 340 M by under 1 M, and the 160 x 128 two-group images at the 1,024-token cut leave at 297.7 and 294.8 M; both miss the table builder's condition. The slot choice's `free_usable` is a cycle old, so another engine may queue a large image's segment in the cycle a load ends; not probed (`runs/queue-bar-464ab55.md`).
- All-zero images 8 pixels tall (8.47 bits a token, outside the target) leave at 111.9 M tokens/s: the 32-entry staging refills wait behind the parser's table reads (`runs/short-frames-40a7739.md`).
- `VERSION` reads 0x0201 as at release 2.1, so the host cannot tell this image from release 2.1's.
- The framer takes exactly the link's 32 cycles a frame (`runs/link-ooc-897e9cd.md`), and `write_flushing` reaches the mover's commit from the left edge unregistered (`runs/engine-outpath-ooc-97e78f1.md`).
- The rings and mover take about 1,255 LUT4 sites an engine against a few hundred planned (`runs/synth-40a7739.md`).
- A third assignment to a slot whose segment ended early on an error waits in the engine's slice and holds back the other slots until the discard ends, and the testbench's `SLOTS` averages no longer measure the hand-over (`runs/rate-overlap-5f54bf6.md`).
- The parse hold covers first loads only, and only `upgrade-budget` tests it (`runs/control-reader-hold-c6a172f.md`).
- The frame FIFO's status outputs see a far reset late (`frame_fifo_strict`), and it refuses a read in the three cycles after a head read (`frame_fifo_early`), both listed (`runs/output-path-mover-flush-5c5d673.md`).
- Segments assigned through purges with the link held can stall a slot: `make -C sim/engine_io output_path_purge_assign` fails on seed 22, kept out of the default run, with no record. An abort after a FIFO flush can carry an index one above the receiver's, found by reasoning.
- The event intake's one-flop decision at an engine reset rests on reasoning, the event FIFO is not reset at a lost engine PLL lock (not analysed), and a refused event that an SDRAM-domain reset drops reads aborted (`runs/host-fixes-bec98b3.md`).
- The epoch rule assumes credit messages in order. The quick-reset model run has one segment, no model run has an engine reset beside line faults and a link reset, and the flush run has no damaged word (`runs/link-epoch-12f5c14.md`, `runs/link-models-19d7579.md`).
- Test limits: `engine_reset_retire` saw no separate upgrade window and no done with bit 14 (`runs/top-fault-tests-28693bc.md`); `link_reset_held` cannot run on the netlist (`runs/top-output-path-4331b77.md`); `sim/first_cycle` accepts a listed run on any failure (`runs/output-path-tests-e17cac6.md`); rate runs use seed 7 only.
- An engine reset that meets a link reset gives no reset frame (14 of 44 `make -C sim/review overlap` runs listed, row 54). The fence check of row 52 runs by hand only, and the control bench's fence check fails a slow-slot `link_reset` run, left out of `run_tests.py` (`runs/rate-overlap-5f54bf6.md`).
- A near-side reset still lowers a `dc_fifo` or `handshake` ready as it asserts and can tear a pointer or word, found by reasoning. A far reset drops up to four FIFO writes or one handshake word, no bounded check covers a purge, `crossing_proof planted` misses the early clear, and the flush bound was not derived again (`runs/crossings-2fffb16.md`).
- Planted faults missed: 2 of 16 in `make -C sim/control faults` at c6a172f, not rerun since pre-assignment, nor were the mutation runs (`runs/control-reader-hold-c6a172f.md`); `control_link_reset_unmarked` of the first-cycle set (`runs/first-cycle-planted-4475d67.md`); the early fence of `make -C sim/link test` on seed 2 (`runs/link-beat-port-c3c1601.md`); `accept_busy_reader` and an early fence in 7 of 36 settings of the interface checks (`runs/interface-checks-1c48985.md`).
- `engine_tables` and `engine_loop` are not proven equivalent across `UPGRADE_SLOT` (`runs/review-upgrade-7b49cdf.md`).
- A damaged beat naming a handed-out segment would count, and a last beat flushed by a link reset reports its image aborted (`runs/link-acks-55867f5.md`).
- The boundary round fails control run `overrun` seed 2 and is not merged (`runs/boundary-a3a5d85.md`). No assertion covers the registered SDRAM task pick (`runs/sdram-host-registered-8e9b0e0.md`).
- A beat queued behind a busy slot when an SDRAM reset cancels its words waits without end, which control never causes (`runs/testbench-fence-feeder-2c713d1.md`). A lost SDRAM PLL lock leaves an open row open (`runs/host-ooc.md`).
- The slot reader relies on four-byte fetch words (`runs/readme-status-4551104.md`).
- The golden fallback, pad timing, skew and clock networks rest on assumed figures (`runs/flash-boot-334582b.md`, `runs/release-c81682b.md`).
- Coverage counts line points per block (`runs/release-c81682b.md`). The generator of the 8-pixel measurement is in its run record, not in the tree.
- CI takes 1,832 s in the release run, beside out-of-context runs, above the 20-minute aim (`runs/release-32bee8e.md`). Yosys gives 1,016 warnings, every one an unconnected output of a multiplier.
