# diskos-ans decode card FPGA image

The FPGA image of the decode card: a JPEG XL-profile entropy decoder in SystemVerilog for the LFE5U-85F, speed grade 8, CABGA756. The host writes codestreams over a 32-bit synchronous FIFO bridge, the card stages them in a 32 MB SDRAM ring, four engines decode six segments each at one token a cycle, and the tokens leave over a 14-pair LVDS link with credits and replay, at 340 million tokens a second.

One source gives two images. The shipping image goes in the flash's golden slot and decodes profile 0 (36 clusters). The upgrade image is the same RTL with `UPGRADE_SLOT` set on `diskos_top`, goes in the upgrade slot at 0x400000 and also decodes profile 1 (40 clusters, 157 P + 2 contexts). The pinout is the one frozen at release 1.0. Release 2.1 moves the output path's per-slot state into the engine domain (specification, Output path).

`doc/` holds the specification, the interface specification, the unit interfaces, the format note, the design review and the verification notes, and `runs/` the run records.

## Build and test

```
make -k -j4 ci
```

`.ci/run` runs this command: lint, Python tests, the short top-level, mixed-profile, boot and first-cycle tests of both builds, synthesis with the pin check, pack, and the planted faults. `make release` runs CI on a clean checkout, then the seed runs of both builds (`make pnr-seeds`, `make pnr-seeds-upgrade`), the flash image, the rate cases and full-length rate runs of both builds, coverage, the four-state run, the netlist smoke test and the Murphi link models (`make model`, Debian package `rumur`). Unit testbenches and `faults` and `planted` targets run by hand. `python3 flow/check_docs.py --max-bytes 200000` checks the documents.

`make pnr-seeds` routes the committed seed (`SEED` or `UPGRADE_SEED`, both 1) and three others. As `flow/timing_report.py --summary` applies it, the step fails when the committed seed misses a clock or another timing check, when none of the other three closes every clock, or when a run has no post-route timing report. Another missed seed does not fail it. The step then runs `make pnr` on the committed seed, whose timing, region, crossing and skew checks each fail the step.

## Status at release 2.0

`runs/release-c81682b.md` is `make release` from a clean clone of c81682b. Its `pnr-seeds` step failed on the crossing check of the committed seed alone: seeds 1 and 4 close every clock, so the summary's rule was met, but the check reported the rings' 8 far-reset synchronizer stages as unlisted (0 problems with the row as corrected in a2269dd). `pnr-seeds-upgrade` failed because no seed closes, and on the same crossing check. Every other step passed. Figures are from that record unless another is named.

### Met

| Item | Shipping image | Upgrade image | Run, commit |
|---|---|---|---|
| Every clock, committed seed | engine 90.07, link 152.32, SDRAM 111.96, bridge 121.42 MHz; no hold violation | see Open | release, c81682b |
| Every clock, a second seed | seed 4: 94.23, 150.85, 107.02, 109.23 MHz | see Open | release, c81682b |
| Region, crossing and skew checks | 0 cells outside; 0 crossing problems with the row of a2269dd; skew 0.0 ps | crossings as shipping | release routes, a2269dd |
| Pins and I/O standards | 130 ports on the frozen balls | same | release CI |
| Output rate, 2 bits a token or less | 344.2 to 355.3 M tokens/s on six cases, every token matching | profile 1: 344.4 to 355.1 | release, c81682b |
| Input rate while decoding | 165.4 MB/s dense, 134.8 MB/s alternating | 165.4 MB/s on `profile1_rate_dense` | release, c81682b |
| CI | 432 Python tests, 12 of 12 and 3 of 3 short tests, boot, 89 first-cycle runs and 1 known failure, 6 of 6 planted faults | included | release, c81682b (709 s) |
| Link models | 14,210,633, 469,036 and 1,420,810 states, no error; 15 flawed variants fail | same | release, c81682b |
| Coverage, four-state, netlist smoke | 97.3%; 332,598 checks; 3,103 tokens matched | | release, c81682b |
| Flash image | golden at 0, upgrade at 0x400000, IDCODE and boot addresses checked | | release, c81682b |
| Units alone, a third above their clock | engine 134.07 to 137.10, control 125.03 to 128.72, SDRAM 142.29 to 147.36 MHz | loop 127.73 to 141.00, control 125.71 to 131.58 MHz | `runs/upgrade-ooc-296da8c.md`, `runs/sdram-fetch-copies-75a7636.md` |
| Growth of context and table units, 10% at most | | +0.3% loop, +4.2% tables, +1.1% builder | `runs/upgrade-growth-2bdac9a.md` |
| Profile-1 case set fixed before the RTL | | SHA-256 manifest | `runs/cases-profile1-eea81dc.md` |

### Open

| Item | Best figure | Run, commit |
|---|---|---|
| Shipping image, every clock on all four seeds | seeds 2 and 3 miss (engine 83.94 and 83.20, link 144.36 and 137.85 MHz) | release, c81682b |
| Upgrade image, every clock (missed after three attempts) | no seed closes: engine 88.21 and link 139.72 MHz at best, SDRAM 92.22 MHz on seed 1, bridge 97.80 MHz on seed 3. At cdc3139 seed 2 misses the link alone, at 148.83 MHz | release, c81682b; `runs/pnr-sweep-cdc3139.md` |
| Link alone at 200 MHz | with its rings 179.3 MHz at best; with the four frame FIFOs 200 MHz on seeds 1 to 3 at 18ebb11, the whole design not yet routed | `runs/link-rings-ooc.md`; `runs/link-ooc-18ebb11.md` |
| 40-cluster images of 18,000 tokens at 340 M tokens/s | first job 3.2 us short at the release. With the parse hold (c6a172f) `sparse_planes_p1` has 0.9 us to spare and `small_p1` runs at 344.5 M tokens/s, not yet in a release run | `runs/control-ooc.md`, runs 25 and 26; `runs/control-reader-hold-c6a172f.md` |
| Sparse 24-group images in 256-token segments | 331.2 and 331.4 M tokens/s at c6a172f | `runs/rate-loss-c6a172f.md` |
| Engine-domain interfaces flop to flop | boundary round not merged | `runs/boundary-a3a5d85.md` |
| Output path in the engine domain | unit and top-level tests run with listed known failures; not yet placed and routed | review rows 46 to 50 |

## Known issues

- Closure depends on the seed (engine 9 ps and link 102 ps of slack on the committed seed), and the link clock is the limit, with 5 to 9 ns of routing in a link region of about 16,000 cells (`runs/pnr-sweep-cdc3139.md`). Regions, anchors, the boundary round and three ring variants did not raise it (`runs/floorplan-144ad5b.md`, `runs/placement-anchors-80d73e4.md`, `runs/boundary-a3a5d85.md`).
- The boundary round fails control run `overrun` seed 2 beside the acknowledgement round (`runs/boundary-a3a5d85.md`).
- The control unit alone misses the 200 MHz link bar on some seeds, 196.93 MHz on shipping seed 2 at c6a172f, in the acknowledged FIFO's `write_ready` (`runs/link-acks-55867f5.md`, `runs/control-reader-hold-c6a172f.md`). Out-of-context margins are thin (`runs/engine-ooc.md`).
- 40-cluster images need 17,480 tokens plus 340 a microsecond of section wait, and only `upgrade-budget` tests the parse hold, since `small_p1` also passes without it. The parse hold covers first loads only, so a later load of an image that already holds its number can still wait 4.8 us for a table chunk, and while a fence stays unanswered the parser, and with it younger images' checks and error reports, waits too (`runs/control-reader-hold-c6a172f.md`).
- Sparse images in 256-token segments are listed known failures of both builds' rate runs. Each segment idles its slot about 70 cycles, 46.5 of them for its first fetch word, which only a read that overlaps the slot's current segment can save (`runs/rate-loss-c6a172f.md`).
- `make -C sim/control faults` misses 2 of 16 planted faults (`runs/control-testbench-4551104.md`).
- `engine_tables` and `engine_loop` are not proven equivalent across `UPGRADE_SLOT` (`runs/review-upgrade-7b49cdf.md`).
- The frame FIFO's status outputs see the far side's reset up to four cycles after it asserts (`frame_fifo_strict`, a listed known failure), and it refuses a read in the three cycles after a head read (`frame_fifo_early`, `frame_fifo_head_timing`). The frame mover can write in the first cycle of a FIFO flush, and the FIFO drops it (`runs/output-path-tests-955374e.md`).
- A near-side reset still lowers a `dc_fifo` or `handshake` ready as it asserts, so a reset just before a near edge can tear the FIFO's write pointer or the handshake's request and word, found by reasoning, and `flush_handshake`'s far-reset outputs still assert without a near edge (`runs/crossings-de99278.md`).
- `make -C sim/first_cycle planted` catches 25 of 26 faults, missing `control_link_reset_unmarked` (`runs/first-cycle-planted-4475d67.md`).
- Fenced link image numbers can wait for the fence under receiver back-pressure; the 64-cycle hold is derived, not measured (`runs/link-acks-55867f5.md`).
- `make -C sim/link test` misses its planted early-fence fault on seed 2 (`runs/link-beat-port-c3c1601.md`).
- The slot reader relies on four-byte fetch words. The interface checks miss the planted `accept_busy_reader`, and an early fence answer in 7 of 36 settings (`runs/interface-checks-1c48985.md`).
- No assertion covers the registered SDRAM task pick (`runs/sdram-host-registered-8e9b0e0.md`).
- A beat queued behind a busy slot when an SDRAM reset cancels its words waits without end, which control never causes (`runs/testbench-fence-feeder-2c713d1.md`).
- A damaged beat naming a handed-out segment would be counted, and a last beat flushed by a link reset reports its image aborted (`runs/link-acks-55867f5.md`).
- Any 16 frames in a row must average 39.1 tokens for 340 M tokens/s, so an all-zero image 8 pixels tall runs at about 139 M (review row 33, `runs/link-short-frames.md`).
- A lost SDRAM PLL lock leaves an open row open, and after an SDRAM-side loss the host port reads not ready for about 10 us (`runs/host-ooc.md`).
- Link fence runs at write rates of 50 and 100 time out, and `slot_reader_tb` reports a needless bubble on 6 of 40 seeds at write clocks 1.3 to 2.5 times the engine clock, at 2f69509 (`runs/readme-status-4551104.md`).
- The golden fallback is assumed from the dual-boot documentation (`runs/flash-boot-334582b.md`).
- Pad, skew and clock-network timing rest on assumed figures (`runs/release-c81682b.md`).
- The case manifest came after the pad ring, and three rate cases after the RTL (`runs/rate-cases-f786a56.md`).
- Coverage counts Verilator's line points per block, and the full-ring test fills the 64 image records, not 32 MB (`runs/release-c81682b.md`).
- Yosys warns 16 times about missing asynchronous load values, all block-local temporaries of the release 2.0 `output_rings` (`runs/synth-47376b4.md`).
- The design takes 44,409 LUT4 sites (shipping) and 44,423 (upgrade) at the release and 129 block RAMs, against the plan's 46,900 and 144 (`runs/readme-status-4551104.md`).
- The rings and mover add about 1,770 LUTs and 730 flip-flops to an engine (8,742 packed LUTs at b5e96b1 against 6,968), about 7,100 LUTs for four, against the plan's few hundred a engine (`runs/engine-ooc.md`).
- With segments assigned through purges and the link held still, cut segments fill a ring's 16 frame records and a slot waits for ever. `output_path_purge_assign` (seed 22) is a listed known failure, and control assigns nothing during a memory abort.
- An abort frame after a FIFO flush can carry an index one above the frames the receiver saw, and `frame_write` can be high in the first flushing cycle, which the FIFO drops. `engine_tb` holds `ring_purge` low, so a purge with the real loop is not simulated at engine level.
- The framer takes exactly the link's 32 cycles a frame, with no margin at full load (`runs/link-ooc-18ebb11.md`).
- The link models have no run with an engine-domain reset beside line faults and a link-domain reset, nor the framer's drop of a partly read frame in the pipeline model, and the receiver model reports a stale frame 0 after a reset frame only as a segment left open (`runs/link-models-268bcbf.md`).
- `link_reset_held` finds the held frame by hierarchical name, so it cannot run on the netlist.
