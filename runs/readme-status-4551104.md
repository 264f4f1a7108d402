# README status and known issues, as at 4551104

The README was cut to a short hand-off page after 4551104. Its status tables and known-issues list as they stood then are kept here unchanged, so that every figure and reason still names its run.

## Status at release 2.0

The release run is `runs/release-c81682b.md`: `make release` from a clean clone of c81682b. Release 2.0 carries both the closure work of the shipping image, planned as release 1.1, and the field upgrade. No separate 1.1 run was made. The Met tables give the release's figures, each with its run record and commit.

The head's RTL is newer than the release. It registers the paths that the release named in the engine, link, SDRAM and host units and shortens the table builder's job (merged at cdc3139). Both builds of it were placed and routed on seeds 1 to 6, and three later variants of the output rings were tried and reverted, but it has not been released. Its figures are under After the release.

### Met

Shipping image (golden slot). Release record `runs/release-c81682b.md`, commit c81682b, unless named.

| Item | Figure | Run, commit |
|---|---|---|
| Every clock on the real pins, committed seed 1 | engine 90.07 MHz (90), link 152.32 (150), SDRAM 111.96 (100), bridge 121.42 (100); no hold violation, shortest routed path 0.413 ns | release, c81682b |
| Every clock on a second seed | seed 4: engine 94.23, link 150.85, SDRAM 107.02, bridge 109.23 MHz | release, c81682b |
| Routed region check, seeds 1 and 4 | 0 of 16,254 link cells outside the region (7 and 15 moved back before routing) | release, c81682b |
| Routed crossing and skew checks, seeds 1 and 4 | 1,400 endpoints in 393 groups, 0 problems, with the far-reset row as corrected after the release (the release's own check reported the 8 rings synchronizer stages as unlisted); pair spread 0.0 ps in nextpnr's model, window 300 ps | release routes, checked with the row of a2269dd (`runs/release-c81682b.md`) |
| Pins, banks and I/O standards | 130 ports on the balls frozen at release 1.0; a moved ball fails the check | `make synth`, release CI |
| Output rate, 2 bits a token or less | 355.3 (even), 353.1 (skewed), 352.7 (LZ77-heavy), 344.9 (sparse planes), 352.1 (sparse and dense planes), 344.2 (24-group images of about 19,800 tokens) million tokens/s, every token matching the model | release, c81682b |
| Input rate while decoding, 90 MB/s | 165.4 MB/s at the slowest on the dense case (316.4 million tokens/s out at 4.4 bits a token), 134.8 MB/s on alternating 8 MB and 1 MB codestreams (324.9 out) | release, c81682b |
| CI | lint of both builds; 432 Python tests; 12 of 12 short top-level tests; 3 of 3 of the upgrade build; boot test; 89 first-cycle runs and 1 listed known failure; synthesis and pin check; pack; 6 of 6 planted faults caught | release, c81682b (709 s) |
| Link image numbers, acknowledgement identity and the SDRAM-reset drain with the link off (review row 30) | beats carry their segment index, fenced numbers, ring purge; Murphi models: messages 14,210,633 states, pipeline 469,036, images 1,420,810, no error, all 15 flawed variants fail; `sdram_reset_link_off` fails on the old RTL and passes | release, c81682b; `runs/link-acks-55867f5.md` |
| Line coverage by the short top-level tests | 97.3% | release, c81682b |
| Four-state run (Icarus) | 332,598 checks, no unknown control output | release, c81682b |
| Netlist smoke test on the synthesized netlist | 5 segments and 3,103 tokens matched | release, c81682b |
| Flash image | golden at 0x000000 (1,337,009 bytes, boot address 0x400000), upgrade at 0x400000 (1,340,059 bytes), IDCODE 0x41113043 in both, last page jumps to 0; the check fails on a misplaced slot, a wrong IDCODE and a wrong boot address | release, c81682b; `tests/flow/test_check_flash.py` |
| Upgrade through the flash window and fallback, in simulation | `VERSION` bit 16 read after reboot; a bad CRC, IDCODE or erased slot boots the golden image (fallback assumed from the device's dual-boot documentation) | `tb_boot`, release CI |
| Units alone at a third above their clock | engine loop 137.10/134.07/134.97 MHz and control 125.03/128.72/128.37 MHz (120), SDRAM 147.36/145.60/142.29 MHz (133) | `runs/upgrade-ooc-296da8c.md`, `runs/sdram-fetch-copies-75a7636.md` |

Upgrade image (upgrade slot). Release record `runs/release-c81682b.md`, commit c81682b, unless named.

| Item | Figure | Run, commit |
|---|---|---|
| Profile 1 defined once with profile 0 | format note, model and RTL parameter; 40 clusters, 157 P + 2 contexts | `doc/format.rst`, `model/` |
| Profile-1 worst-case set fixed before the RTL | committed with SHA-256 in the manifest | `runs/cases-profile1-eea81dc.md` |
| Short tests, both profiles bit for bit, and malformed headers at each new limit | `profile0`, `profile1`, `profile_limits` 3 of 3 (41 clusters, one context too many and other limits reported as errors, next image correct); the shipping image refuses profile 1 with `BAD_HEADER` | release CI |
| Output rate, 2 bits a token or less | profile 1: 355.1 (even), 353.0 (skewed), 352.8 (LZ77-heavy), 345.0 (sparse), 344.4 (small) million tokens/s; profile-0 cases as in the shipping image; every token matching | release, c81682b |
| Input rate while decoding, 90 MB/s | 165.4 MB/s on `profile1_rate_dense`, 165.4 MB/s on `rate_dense`, 134.8 MB/s on `rate_alternating` | release, c81682b |
| Growth of the context and table units, 10% at most | +0.3% (loop), +4.2% (tables), +1.1% (builder) LUT4 sites, at most +0.7% flip-flops, no change in block RAMs or multipliers | `runs/upgrade-growth-2bdac9a.md`, `runs/review-upgrade-7b49cdf.md` |
| Builder time on small images, by a run | `profile1_rate_small` at 344.4 against `rate_small` at 344.2 million tokens/s; 3,306 against 2,991 cycles a sparse job, measured in the control testbench | release; `runs/review-upgrade-7b49cdf.md` |
| Packed for its slot | see the flash image above | release, c81682b |
| Loop and control unit alone at 120 MHz | loop 131.13/141.00/127.73 MHz, control 131.27/125.71/131.58 MHz | `runs/upgrade-ooc-296da8c.md` |
| Design review of the change | rows 41 to 45 | `doc/design_review.rst`, `runs/review-upgrade-7b49cdf.md` |

### After the release

RTL of cdc3139, which the head keeps. Seed runs in `runs/pnr-sweep-cdc3139.md`, commands there.

| Item | Figure | Run, commit |
|---|---|---|
| Engine clock on the real pins | closes on 5 of 6 shipping seeds (94.89 to 102.31 MHz) and 4 of 6 upgrade seeds (93.56 to 96.28 MHz); no slot reader or assignment path among the worst | seeds 1 to 6, cdc3139 |
| SDRAM and bridge clocks on the real pins | close on all 12 runs: SDRAM 114.61 to 132.49 MHz, bridge 104.05 to 126.10 MHz | seeds 1 to 6, cdc3139 |
| Link clock on the real pins | closes on shipping seed 2 (150.47 MHz) and upgrade seed 4 (154.13 MHz) only; 122.13 to 148.83 MHz on the others | seeds 1 to 6, cdc3139 |
| Every clock | shipping seed 2 only; no upgrade seed (seed 2 misses the link clock alone by 0.05 ns) | seeds 1 to 6, cdc3139 |
| Units alone at a third above their clock | engine 134.37/135.01/131.98 MHz (shipping) and 125.02/130.43/129.32 MHz (upgrade) at 120; SDRAM unit 168.49/166.44/167.87 and host unit 163.72/165.23/151.93 MHz at 133; `link_core` 188.32/196.97/189.90 MHz at 200 (missed) | `runs/engine-ooc.md` (9835161), `runs/sdram-host-registered-8e9b0e0.md`, `runs/link-beat-port-c3c1601.md` |
| Table builder job, sparse section | 3,092 cycles for 40 clusters and 2,789 for 36, counted from the first section word (3,219 and 2,904 before) | `runs/control-ooc.md`, run 25 (1f6fbc4) |
| Interface checks bound into the unit and top-level testbenches | slot assignment, `slot_busy`, slot reader bits and the beat port; `make -C sim/checks plants` catches 15 of 16 planted faults, one listed miss | `doc/parts/interface_checks.rst`, 1c48985 |
| CI at the head | pass: lint of both builds, 432 Python tests, 12 of 12 and 3 of 3 short top-level tests, the mixed-profile test 1 of 1, boot test, 89 first-cycle runs and 1 listed known failure, synthesis and pin check (130 ports, 0 errors), pack, 6 of 6 planted faults | `make -k -j4 ci`, 392d267 |
| Unit testbenches on the merged design | engine 15 runs, slot reader and rings 6, link rings all, control 98 of 98, SDRAM and host units pass; link passes but for the listed planted beat fault 4 | cdc3139 (run at 1c48985, same RTL) |

### Open

| Item | Best figure | Run, commit |
|---|---|---|
| Shipping image, every clock on all four seeds | seeds 2 and 3 miss: engine 83.94 and 83.20 MHz, link 144.36 and 137.85 MHz. `make pnr-seeds` therefore fails in the release, as it does on any missed seed | release, c81682b |
| Upgrade image, every clock on the real pins (missed after the attempts in Known issues) | release: no seed closes; best per clock engine 88.21 MHz (seed 3), link 139.72 MHz (seed 4), SDRAM 92.22 MHz on seed 1 and 108.13 to 125.00 on the others, bridge 97.80 MHz on seed 3. Head: no seed of 1 to 6 closes; seed 2 closes every clock but the link, at 148.83 MHz (engine 95.08, SDRAM 116.18, bridge 114.94 MHz), and seed 4 closes the link at 154.13 MHz but the engine reaches 85.08 MHz. Cause: link-domain paths of the output rings' link side, the framer, the sender and the acknowledged-segment FIFO with 5 to 9 ns of routing in the link region, where the link with its rings reaches about 170 to 180 MHz alone against the 200 MHz it would need | release, c81682b; `runs/pnr-sweep-cdc3139.md`, cdc3139 |
| Head RTL, shipping image on the committed seed and one other | closes on seed 2 only of 1 to 6 (link 134.88 to 142.19 MHz on the others), against seeds 1 and 4 at the release. The head is therefore not a release candidate until the link clock has margin | `runs/pnr-sweep-cdc3139.md`, cdc3139 |
| Engine-domain interfaces flop to flop at both ends | the boundary round ran (control alone 119.36/126.81/124.89 MHz, whole design 92.03 MHz on seed 1) but is not merged, for one failing control run with the acknowledgement round | `runs/boundary-a3a5d85.md` |
| Link alone with its rings' link sides at 200 MHz | 179.3 MHz best of five seeds (7b49cdf); 170.0 with the acknowledgement round; `link_core` alone 188.32 to 196.97 MHz at c3c1601 | `runs/link-rings-ooc.md`, `runs/link-beat-port-c3c1601.md` |
| 40-cluster images of 18,000 tokens at 340 million tokens/s | the first job of a run is 3.2 us short (3,521 cycles, 429 of them waiting for the first section word behind the next image's segment-table read); the other jobs would meet the budget with 1.1 us to spare | `runs/control-ooc.md`, runs 25 and 26 |
| Sparse 24-group images in segments of at most 256 tokens | 331.7 (profile 0) and 331.8 (profile 1) million tokens/s | `runs/review-upgrade-7b49cdf.md` |
| Documents trimmed for hand-off | 394 KB; the parts no round was changing were cut by 12% | `doc/` |

### Known issues

- At the release the committed seed closes the engine clock with 9 ps of slack and the link clock with 102 ps, and seed 4 the link clock with 38 ps. Closure depends on the seed. On one netlist the link clock ranges over about 15 to 40 MHz between seeds, and any change to the netlist draws new results (`runs/pnr-region-restore.md`, `runs/pnr-sweep-4a59ba5.md`, `runs/pnr-sweep-cdc3139.md`). At the head the engine, SDRAM and bridge clocks have margin on most seeds and the link clock is the limit. Its worst paths have two to four LUTs and 5 to 9 ns of routing, because the link region holds the link and the four engines' output rings, about 16,000 cells over 29 by 70 tiles, and a ring's frame count, its length LUT RAM and its status registers are placed up to 50 tiles apart.
- The upgrade image does not close on the real pins. Attempts: the release's closure round (c81682b, no seed of 4); the registered engine, link, SDRAM and host paths (cdc3139, no seed of 6, the link clock missing on five); the rings' length memory read through a copy of the frame count (fed7aa3), the rings' frame count compare registered from the counts after the edge (e0fe735) and the length memory read a cycle ahead (d6f896e), none of which closed a seed of 6 in either build and each of which made the link clock worse, so all three are reverted (`runs/release-c81682b.md`, `runs/pnr-sweep-cdc3139.md`). The best figure and the cause are in the Open table. The link with its rings' link sides would need about 200 MHz alone, a third above its clock, to close on the die without depending on the seed.
- Attempts at the engine and link clocks that did not raise them, each in its own record: regions for every unit with HeAP and with the static placer, a compact link region and the link reset inside it (144ad5b, 96b6b5d); bel-pinned block RAMs and multipliers (`anchors`, `runs/placement-anchors-80d73e4.md`, and again at 7b49cdf in `runs/pnr-7b49cdf.md`); a compact control region, on which the static legalizer stopped (`runs/placement-anchors-control-1b3d66a.md`); HeAP with regions and its cell placement time-out, which stalled (`runs/placement-anchors-control-heap-1b3d66a.md`); the engine boundary round (registered control request port, slices on status and release, registered `slot_busy`, per-block copies, the parser's range check prepared a cycle ahead), 92.03 against 92.69 MHz on seed 1 and not merged (`runs/boundary-a3a5d85.md`); and the slot reader's head clearing by `taken_last`, which closed no seed of five (`runs/pnr-sweep-4a59ba5.md`).
- The boundary round failed one control testbench run (`overrun`, seed 2) once merged beside the acknowledgement round, because its release slice frees a list entry before the release leaves the unit (`runs/boundary-a3a5d85.md`). The engine-domain interfaces between control and the engines, the SDRAM unit's FIFOs and the host's FIFOs are therefore still as before that round, not flop to flop at both ends.
- The link alone with its four rings' link sides misses 200 MHz out of context on every seed: 179.3, 168.8, 150.7, 163.6 and 152.7 MHz at 7b49cdf, and 170.0, 156.0, 162.6, 167.2 and 168.9 MHz with the acknowledgement round (`runs/link-rings-ooc.md`). The control unit alone misses the 200 MHz link bar on some seeds (189.5 to 194.4 MHz at 81857f2, 196.81 MHz for the upgrade build at 7b49cdf) on the acknowledged FIFO's registered `write_ready`, formed from a pointer subtract and compare (`runs/link-acks-55867f5.md`, `runs/upgrade-ooc-296da8c.md`).
- nextpnr 0.11.1's refinement after static placement swaps a region cell out of its region when an unconstrained cell takes its bel. `flow/region_restore.py` moves such cells back before routing, with the flop that a moved LUT feeds. It does not move cells of carry chains or RAM mode, and lists them if any are left.
- A 40-cluster profile-1 image with one 256-token segment needs 17,480 tokens, plus 340 for every microsecond that the table builder waits for its first section word, to keep 340 million tokens a second. The builder's job takes 3,092 cycles from that word on a sparse 24-group section (2,789 for 36 clusters), 18 cycles above the table port's 3,074 writes. The first word comes 20 to 65 cycles after the start while the control reader is free, and 429 cycles (4.8 us) after it when the reader is serving the next image's 768-byte segment-table read. An image of 18,000 tokens is then 3.2 us short (review row 41; known failure `sparse_planes_p1` of `make -C sim/control upgrade-budget`, `runs/control-ooc.md`, run 25). The builder cannot make up that wait, because its port alone takes 3,074 cycles, so a fix has to shorten the wait in the control reader. Holding the parser's reads while a ready image has its first load to do met the budget with 1.0 us to spare, but the upgrade build's control unit then missed 120 MHz out of context on seeds 2 and 3 (112.16 and 114.34 MHz, on alias builder paths), so it was reverted (run 26). The full-length case `profile1_rate_small` codes 23 to 40 clusters an image with about 19,800 tokens, so it does not reach this bound (row 43).
- Sparse 24-group images cut into segments of at most 256 tokens run at 331.7 (profile 0) and 331.8 (profile 1) million tokens a second at the top level (`make -C sim sim-sparse-upgrade`), below 340. The loss is spread over the whole run, and its cause has not been found (`runs/review-upgrade-7b49cdf.md`).
- `make -C sim/control faults` fails with 2 of 16 planted faults missed: the intake in the retire lookup cycle and the first load not held for an older ready image (control part, Verification). The three-bit number match is caught by one seed only.
- The shipping build's `engine_tables` and `engine_loop` are not proven equivalent to their RTL before the `UPGRADE_SLOT` parameter (48 and 40 cells undecided); `table_builder` is (`runs/review-upgrade-7b49cdf.md`). The growth check takes whole modules, in which the map write fold's +18.8% shows as +4.2% (row 44).
- The output rings' link side still reads for up to three link edges after an engine reset asserts, four when the synchronizer bits arrive apart, the last in the flush's first cycle (review row 34, known failure `rings_phases_strict`). The tokens belong to segments that the flush cuts and closes with an abort frame.
- A reset inside a flush of `flush_handshake` can let the write side take the earlier flush's echo for the next one and clear a pointer that the read side is using. The bounded check `make -C sim/crossing_proof check` finds it (task `any_resets`, a listed known failure). Simulation hides it, and in hardware only routing delays protect it (review row 40). Flush-order faults in `dc_fifo`, and a binary FIFO write pointer, are caught by no check (row 39).
- `write_ready` of a `dc_fifo`, `source_ready` of a `handshake`, and `ring_room` and `frame_ready` of the rings fall as the far side's reset asserts, without waiting for a near-side edge. A far reset that asserts just before an edge can be taken as a transfer by some of the user's flops and not by others. The FIFO's read side is not gated by the write side's reset.
- The first-cycle planted-fault script (`make -C sim/first_cycle planted`) fails with 25 of 26 faults caught (`runs/first-cycle-planted-4475d67.md`). `control_link_reset_unmarked` is a known miss, because the control first-cycle test hands out no segment, so `control` and `control_slow_link` pass with `link_touch` held low. Only the top-level `retire_window` test catches it (design review, row 36). `sdram_send_in_engine_abort` fails both of its runs again, but `sdram_phase` passed with it from 8244c7e to 75a7636, since that run offers a complete image inside an engine abort only by its timing. The reset sweeps, the phase planted faults and the flush-order check are outside CI. The first-cycle `acked*` runs build the acknowledged FIFO 4 bits wide where the real one is 21, and the ring sweeps hold `purge` low.
- A link image number that an image left with beats owed, and every number after an engine reset, is fenced until the link answers a fence request. Under sustained receiver back-pressure the next image that needs a fenced number waits until decoding slows. The 64-cycle hold before the request is derived from the rings' pipeline, not measured. The Murphi model `link_images` lists one image at a time with two numbers.
- `make -C sim/link test` fails on its planted beat fault 4 (a fence answered without waiting for the beats), known failure. The check fires only when a fence reaches its beat step while frames built before the request are still unpassed, which depends on where the request falls. Since the beat port acts on registers (c3c1601) seed 2 no longer gives that case. The fault is caught on seeds 1 and 3 to 8, and the RTL before was missed on seeds 1 and 7 (`runs/link-beat-port-c3c1601.md`).
- The beat port acts on registers since c3c1601: `beat_seq` moves one frame every two link cycles and a beat is offered every three. The framer waits longer for `beat_seq` (453 against 170 cycles in the link testbench's full-rate run of about 50,400 cycles), and its sparse-rate run fell from 371.0 to 365.7 million tokens a second, still above 340. `link_core` alone lost 5 to 16 MHz out of context with the change, with its worst path in the framer's ring choice, which the change did not touch. The cause of the loss is not known (`runs/link-beat-port-c3c1601.md`).
- The slot reader's FIFO take and low-word load test only the consume's carry past bit 32. This relies on every fetch word but a segment's last holding four bytes, which the SDRAM unit's fetch guarantees, and a malformed fetch word would lose data without a check. The loop's registered free vector rests on the argument that a reader's `idle` falls only after the accept has set busy (engine part, Hazards). The interface checks hold `slot_busy` to its rule, but the planted fault `accept_busy_reader` is a listed miss of `make -C sim/checks plants`, because every testbench picks a slot by `slot_busy` and none offers an assignment to a slot whose reader still discards.
- The interface checks (`make -C sim/checks plants`, outside CI) miss an early fence answer in 7 of 36 run settings tried, because the fault shows only when a request meets beats still owed. They sample on the falling clock edge, so a violation in the first half-cycle of a reset is not seen, and the beat checker does not decode the credit line (`doc/parts/interface_checks.rst`).
- The SDRAM ring's task pick acts on conditions registered two cycles earlier, and the readers take a request a cycle later, which costs about 20 SDRAM cycles an image. A bridge reply word takes five cycles with `txe_n` registered twice, and a status log step five. No assertion checks the task pick's use of the older state or that the image-fit inputs hold still while a start waits for its number word, and no test sends a flash command that arrives a cycle late (`runs/sdram-host-registered-8e9b0e0.md`).
- The upgrade build's control unit alone reaches 120.93 to 128.52 MHz on five seeds with the shorter builder job, against 122.80 to 130.14 before. Its worst paths are the alias builder's pairing and reset, with little margin, so the parser hold that would meet the 40-cluster budget was reverted when it took two seeds below 120 MHz (`runs/control-ooc.md`, runs 25 and 26).
- Testbench limits found in review, each also at 2f69509: link fence runs at write rates of 50 and 100, far above a real slot's, time out, and `slot_reader_tb` reports a needless bubble on 6 of 40 extra seeds when the write clock runs 1.3 to 2.5 times the engine clock, against a real ratio of 1.11.
- Two link testbench runs of a 40-seed sweep with link resets and ring flushes fail on unchanged RTL, and are not in `make -C sim/link test`. With a fence every 1,500 cycles and a flush of ring 23 at cycle 22,255 (seed 95), a fence request goes unanswered for 20,000 cycles because ring 9 always has a frame waiting, which matches the documented fence wait but ends in the testbench's time-out. With a flush of ring 3 at cycle 14,667 (seed 123), the testbench reports a read of the empty ring 7, also without fences. Its cause has not been found (`runs/testbench-fence-feeder-2c713d1.md`).
- An assignment that waits in an engine's slice behind a busy slot when an SDRAM-domain reset cancels its words starts after the fetch FIFO's flush, is not marked `flushed`, and waits for its words without end, so `slot_busy` stays high and a memory abort would not drain. Control never addresses a busy slot, so the design does not reach this case, and no document states what the reset does to such a beat. `engine_tb` with `+queue_rate` therefore delays its SDRAM reset until no beat waits in the slice. Before that change, `+seed=23 +queue_rate=30 +assign_rate=80 +done_rate=40 +sdram_reset_at=30000` hung with 6 of 609 segments done (`runs/testbench-fence-feeder-2c713d1.md`).
- A beat damaged inside the link's memories into the identity of a handed-out segment would still be counted. An image whose last beat is still in the acknowledged-segment FIFO when a link reset flushes it is reported aborted although the receiver has its frames.
- A link reset pulse that no link clock edge samples resets the framer, sender and credit receiver but not the epoch, so the link retrains without end. `reset_sync` cannot produce such a pulse (row 35).
- Any 16 frames in a row must carry 39.1 tokens on average for 340 million tokens a second, because a receiver buffer is held for about 276 link cycles. Images whose segments are shorter, such as an all-zero image 8 pixels tall (16-token segments), are held to about 139 million tokens a second (review row 33).
- The fallback from a bad upgrade image to the golden image is assumed from the device's documented dual-boot behaviour and has not been seen on a device. `tb_boot` models the configuration engine with short command streams in the ECP5 format, so its checks of an image are the preamble, the IDCODE, one CRC16 and DONE. `ecpmulti` could not place the golden image at 0, so `flow/pack_flash.py` packs each image with `ecppack --bootaddr` and lays them out itself.
- After the SDRAM side is lost, the host port reads not ready for at least about 10 us while it sweeps its log. A lost SDRAM PLL lock resets the SDRAM pads at once and stops the part's clock, so a row open at that moment stays open until the lock returns.
- nextpnr reports hold only when violated; the records give the shortest routed path beside the verdict. nextpnr models the edge-clock tree and the global clock networks with zero delay, so the pair-skew check confirms structure only, and the skew budget's gearing, board and receiver shares are assumed. Pad timing of the SDRAM, bridge and flash is outside nextpnr's analysis; their budgets assume the figures of the external parts, the board, the clock networks and the DELAYG taps.
- The out-of-context margins are thin: control alone below its bar on seed 1 in the boundary round (119.36 MHz), engine 0.8% on seed 1 (`runs/engine-ooc.md`), the upgrade loop 0.50 ns on seed 3 (`runs/upgrade-ooc-296da8c.md`). `read_slang` drops `keep_hierarchy` in out-of-context netlists, so those runs may merge reset copies that the whole design keeps.
- Yosys warns 16 times about missing asynchronous load values, all for block-local temporaries of the engines' `output_rings`; they hold no state between cycles.
- Coverage counts Verilator's line points per block, which is coarser than true lines. The full-ring test fills the 64 image records, not the 32 MB of bytes.
- The case manifest was committed after the top-level pad ring, though before any decoder unit's RTL. The rate cases `rate_sparse`, `rate_mixed` and `rate_small` were added after the RTL.
- The whole design takes 44,356 LUT4 sites in the shipping build and 44,432 in the upgrade build at the head (44,409 and 44,423 at the release), and 129 block RAMs in each, against the plan's 46,900 and 144. The acknowledgement round added about 1,300 LUT4 sites, 780 of them traced to the changed units.
- The documents are about 394 KB. They were cut by 12% in the parts that no round was changing, and the rest was brought up to date rather than cut.
