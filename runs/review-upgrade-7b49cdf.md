# Review runs of the upgrade build at 7b49cdf

We reran the upgrade build's own checks and added runs of our own, all on the RTL of 7b49cdf. The context and table units (`engine_loop`, `engine_tables`, `table_builder`, `alias_builder`) are unchanged since 2bdac9a, so their synthesis matches `runs/upgrade-growth-2bdac9a.md`. The link, ring and common-library changes merged since then (212b95e among them) are in every simulation below. Verilator 5.046, Yosys 0.69, nextpnr-ecp5 0.11.1.

```
make sim-short-upgrade
make -j2 unit-growth
make -C sim/control upgrade-budget          # control testbench built with UPGRADE_SLOT on control_unit
make -C sim/control build && python3 sim/control/run_tests.py --only profile1_refused ...
make -C sim sim-profile-mix                 # profile-0 and profile-1 images alternating
make -C sim sim-sparse-upgrade              # 24 sparse images at 36 and 40 clusters
sim/top/run_tests.sh build/sim/top_upgrade/tb_top ... rate:+select=profile1_rate_skewed ... rate:+select=profile1_rate_small ...
sim/top/run_tests.sh build/sim/top/tb_top ... profile_rejected
make synth pack synth-upgrade pack-upgrade
UPGRADE={0,1} TOP=ooc_loop SEEDS=N bash sim/engine/ooc_engine.sh
```

## RTL reading

We followed each profile-1 case through the changed RTL before running it.

- `control_parser` accepts profile 1 with 1 to 40 clusters only when `UPGRADE_SLOT` is set, keeps 36 for profile 0 in both builds, and fails every other profile value in the field check (`BAD_HEADER`).
- `table_builder` reads 159, 316 or 473 map entries (`context_last` 158, 315, 472) and sets bit 9 of each map address and bit 24 of the image settings word. Its 9-bit context counter and 6-bit cluster index already hold the upgrade's counts.
- `engine_tables` subtracts 157 p for each plane in parallel. By hand, contexts 143 to 156 of a plane land at offsets 16 to 29, and the distance contexts 471 and 472 (P = 3) and 157 and 158 (P = 1) at offsets 0 and 1 of plane P. Two banks of four planes of 256 offsets hold both profiles, so no block RAM is added, and clusters 32 to 39 take the fifth alias block of a bank.
- `engine_loop` tests for one neighbor on the segment's own row and column, which start at 0 in every segment, clamps bucket 14 to 13, and takes the second distance context from the coefficient bit, which a length turn leaves as it was.
- The format's counts hold: `ceil(1.1 (143 P + 1))` is 159, 316 and 473 for P = 1 to 3 (exact for P = 3), the largest profile-1 section is 36,895 bits (4,612 bytes), and a 3-plane, 40-cluster load is `1 + C + 65 N` = 3,074 port writes.

## Functional runs

| Run | Build | Result |
|---|---|---|
| `profile0` (top level) | upgrade | pass, 155 images, 429 segments, 105,474 tokens matched |
| `profile1` (top level) | upgrade | pass, 7 images, 204 segments, 281,094 tokens matched, 24 of 24 slots busy |
| `profile_limits` (top level) | upgrade | pass, 20 images, 10 with an image error and their log entries closed, 2,170 tokens matched |
| `profile_rejected` (top level) | shipping | pass, 4 images, both profile-1 images refused, 162 tokens matched |
| `sim-profile-mix` (top level) | upgrade | pass, 42 images alternating profiles, 851 segments, 930,889 tokens matched |
| `resets` with `+list=upgrade.list` (top level) | upgrade | pass, 22 images, 288 segments, 114,894 tokens matched |
| Control testbench, 6 profile-1 cases, `profile1_bad_header` and 2 profile-0 cases, seeds 1 and 2 | upgrade | 18 of 18 pass, every table write equal to the model's |
| Control testbench, a changed alias bit in `profile1_all_clusters` | upgrade | caught (`engine 2 bank 0: image 0 table 0:000 is 0381c0000, model 0381c0008`) |
| Control testbench, `profile1_refused`, seeds 1 and 2 | shipping | 2 of 2 pass, profile-1 images end with `BAD_HEADER` and the next profile-0 image loads |
| Control testbench, `profile1_table_errors`, seeds 1 and 2 | upgrade | 2 of 2 pass, 3 section checks without a load give `BAD_SEGMENT_TABLE`, `BAD_CONTEXT_MAP` and `BAD_SEGMENT_TABLE`, each followed by a good image |
| Top level, the same six codestreams (`cases` with its own list) | upgrade | pass, 9 segments and 651 tokens matched |

The model's table dump carries no profile, so `sim/control/upgrade_budget.py` sets bit 9 of each map address and bit 24 of the image settings word for a profile-1 image, as the control part gives them. The header limits of `profile1_bad_header` end as the model gives them. 41 and 0 clusters, profile 2, profile 0 with 40 clusters and 4 planes give `BAD_HEADER`. A map index of 40 gives `BAD_CONTEXT_MAP`, and one map entry too many or too few gives `BAD_HYBRID_CONFIG`, because the next field is read as a cluster setting. A profile-1 section under a profile-0 header gives `BAD_HYBRID_CONFIG`, and the reverse `BAD_CONTEXT_MAP`. Every one of them is followed by a good profile-1 image that matches.

The `profile0` and `profile1` tests send one profile each, and in `profile_limits` only a failing profile-0 section (`profile1_bad_header/16`) writes profile-0 settings into a bank, because its settings and map are written before its error is found. `sim-profile-mix` alternates good images of both profiles, so the two banks of an engine hold different profiles while its slots decode from both. We planted a fault in a copy of the RTL (`engine_loop` takes bank 0's profile for both banks) to see which test catches it:

| Test | Planted copy |
|---|---|
| `profile0` | pass |
| `profile1` | pass |
| `profile_limits` | fail, 4 errors, all on one image (`profile1_bad_header/15`) |
| `sim-profile-mix` | fail, 377 errors, on profile-0 and profile-1 images alike |

```
ERROR scoreboard: all_clusters/0 segment 0: token 63 is 00000, expected 00019 (128 tokens, 3745 expected)
ERROR scoreboard: profile1_groups_24/0 segment 41: token 469 is 00001, expected 00000 (515 tokens, 542 expected)
```

The copy was built with `make -C sim BUILD=<folder> RTL_ROOT=<copy>` and differs from 7b49cdf in that one line.

No committed profile-1 case has a segment table error, so the builder never checked a profile-1 section without a load (every control run above reports 0 checks). `profile1_table_errors` sets bit 2 of the last segment's plane byte in three profile-1 codestreams. A copy of `table_builder` that drops the profile on a check (`profile <= start_profile && start_mask != 4'd0`) fails it on every image with a table error and passes the committed profile-1 cases:

```
ERROR 1 at cycle 3428: image 0: retire mask 0020, model 0080
ERROR 2 at cycle 6484: image 2: retire mask 0020, model 0008
```

## Builder budget

Job cycles are measured in the control testbench on the upgrade build, from the job's start to its finish beat, one job at a time and with no stalls. They include the testbench's latency of the first section read, which is tens of cycles. A small image must cover the job and one 256-token segment (17.1 us) at 340 M tokens/s (control part, Table builder). We take 18,000 tokens for the small image. The smallest 3-plane 24-group image has 18,432 tokens, one for every block.

| Section | Profile | Clusters | Contexts | Bytes | Longest job | Job time | Image needed |
|---|---|---|---|---|---|---|---|
| longest (3 planes, LZ77, explicit 64-symbol tables) | 0 | 36 | 430 | 2,371 | 3,630 cycles | 40.3 us | 19,516 tokens |
| longest | 1 | 40 | 473 | 2,636 | 4,025 cycles | 44.7 us | 21,008 tokens |
| sparse 24-group image, 6 in a row | 0 | 36 | 430 | 536 | 2,991 cycles | 33.2 us | 17,102 tokens |
| sparse 24-group image, 6 in a row | 1 | 40 | 473 | 590 | 3,306 cycles | 36.7 us | 18,292 tokens |
| `rate_small` generator, first 6 images | 0 | 27 to 36 | 430 | 495 to 529 | 2,952 cycles | 32.8 us | 16,955 tokens |
| `rate_small` generator, first 6 images | 1 | 32 to 37 | 473 | 548 to 574 | 3,064 cycles | 34.0 us | 17,378 tokens |
| `profile1_all_clusters` (40 clusters of 64 symbols, 3 planes) | 1 | 40 | 473 | 1,915 | 3,988 cycles | 44.3 us | |

```
sparse_planes_p1   1  40  473  590  25221  3306  3265  36.7  -0.9  MISSES, known failure
budget: 18,000 tokens last 52.9 us, a 256-token segment 17.1 us
```

The measurements agree with the control part's derivation (about 3,320 and 4,070 cycles). With 40 clusters an 18,000-token image is 0.9 us short, where profile 0 keeps 2.6 us. At 18,432 tokens the 40-cluster margin is 0.4 us, against 3.9 us in profile 0, and it must also hold the first section read's latency, which is not hidden. The run is listed in `sim/control/upgrade_known_failures.txt`, and the check was seen to fail on it before the list was added.

The top-level rate does not reach this edge, because images that use all 40 clusters carry more tokens than the smallest image. The same 24 sparse images (0.2 to 0.4% nonzero, 581,326 tokens) coded with 36 and with 40 clusters give the same rate:

| Images | Segments | Clusters | Rate | Frames |
|---|---|---|---|---|
| `sparse_p0` | 1,728 (encoder default) | 36 | 347.9 M tokens/s | 7,801 |
| `sparse_p1` | 1,728 (encoder default) | 40 | 348.0 M tokens/s | 7,801 |
| `sparse_p0`, `--segment-tokens 256` | 3,454 | 36 | 331.7 M tokens/s, fail | 8,302 |
| `sparse_p1`, `--segment-tokens 256` | 3,454 | 40 | 331.8 M tokens/s, fail | 8,302 |

The runs with segments of at most 256 tokens miss 340 M tokens/s in both profiles alike, so the builder is not their cause. Of their segments, 866 carry fewer than 84 tokens and 179 carry 32 or fewer, and table order puts them at the end of each image. In the testbench's 100-us progress lines the 256-token run of `sparse_p1` settles at 331 to 343 M tokens/s, against 346 to 354 with the encoder's segments, so the loss is spread over the run rather than at its ends. We did not analyse it further, so neither the known limit of 16 frames in a row at 39.1 tokens nor the cost of a segment start is shown to be its cause.

The profile-1 rate cases that decide the small-image and skewed rates were made with `python3 -m model gen-cases --out build/cases --large --only profile1_rate_skewed profile1_rate_small` (144 files, every SHA-256 equal to the manifest's) and run as `sim-full-upgrade` runs them:

| Case | Upgrade build | Shipping case at a42a727 |
|---|---|---|
| `profile1_rate_skewed`, 8 images, 1,740,412 tokens | 353.1 M tokens/s, pass | 353.2 M tokens/s (`rate_skewed`) |
| `profile1_rate_small`, 64 images, 1,267,453 tokens | 344.6 M tokens/s, pass | 344.3 M tokens/s (`rate_small`) |

`profile1_rate_small` codes 23 to 40 clusters an image (`runs/cases-profile1-eea81dc.md`), and the first six images of its generator code 32 to 37, so this run does not load a 40-cluster sparse section on every image.

## Unit growth

`make unit-growth` gives the figures of 2bdac9a again:

| Unit | LUT4 sites | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|
| `engine_loop` shipping / upgrade | 1,957 / 1,962 (+0.3%) | 1,536 / 1,536 | 6 / 6 | 2 / 2 |
| `engine_tables` shipping / upgrade | 332 / 346 (+4.2%) | 780 / 783 (+0.4%) | 12 / 12 | 0 / 0 |
| `table_builder` shipping / upgrade | 2,691 / 2,721 (+1.1%) | 842 / 848 (+0.7%) | 4 / 4 | 0 / 0 |

These modules hold more than the specification's units. `engine_loop` holds the rANS update, hybrid-uint values and LZ77 copies beside context selection, so its growth is diluted. We also counted the cells in the input cone of the map address in each build (Yosys `select` back to flip-flops and block RAMs after `synth_ecp5 -nowidelut`), a CCU2C counted as two sites:

| Cone | Shipping | Upgrade | Growth |
|---|---|---|---|
| context selection into `map_address` (`engine_loop`) | 55 LUT4 + 29 CCU2C = 113 | 62 LUT4 + 26 CCU2C = 114 | +0.9% |
| map write fold into `map_address_a` (`engine_tables`) | 32 LUT4 + 16 CCU2C = 64 | 30 LUT4 + 23 CCU2C = 76 | +18.8% |
| both | 177 | 190 | +7.3% |

Context selection and the cluster map together stay within a tenth, with less margin than the whole-module figures show.

Whole design (`make synth pack` and `make synth-upgrade pack-upgrade`):

| Resource | Shipping | Upgrade |
|---|---|---|
| LUT4 | 31,473 | 31,518 |
| carry LUT4 (CCU2C x 2) | 8,556 | 8,574 |
| distributed RAM LUT4 | 3,648 | 3,654 |
| all LUT4 sites | 43,677 | 43,746 (+0.2%) |
| FF | 30,206 | 30,222 |
| DP16KD | 129 | 129 |
| MULT18X18D | 8 | 8 |

Both netlists pass the pin check (`check_pins: 130 ports, 130 balls, 0 errors`) and pack with nextpnr-ecp5.

## Loop timing out of context

The loop harness (loop and tables) was placed and routed with the static placer at 120 MHz for both builds at the same commit:

| Seed | Shipping | Upgrade | Upgrade worst path (logic + routing) |
|---|---|---|---|
| 1 | 137.10 MHz | 131.13 MHz | `state1` through the one-neighbor context select into `map_address` (1.83 + 5.80 ns) |
| 2 | 134.07 MHz | 141.00 MHz | `layout5` into `value_far6` (2.58 + 4.51 ns) |
| 3 | 134.97 MHz | 127.73 MHz | `map_profile_b` through the map fold's carry chain into `map_address_a` (2.83 + 5.00 ns) |

Every run passes 120 MHz. On seeds 1 and 3 the upgrade's new logic is the worst path, and seed 3 keeps 0.50 ns. The shipping worst paths are a window read into `copy_value3`, `symbol5` into `value_wide6` and `alias_held` into `both_limit5`.

The control unit alone (`sim/control/ooc_timing.sh`, run from a copy that adds `-G UPGRADE_SLOT=$UPGRADE` to its `read_slang`) at engine 120, SDRAM 133.33 and link 200 MHz:

| Seed | Shipping engine / link / SDRAM | Upgrade engine / link / SDRAM |
|---|---|---|
| 1 | 125.03 / 216.36 / 196.54 MHz | 131.27 / 196.81 (fail) / 183.69 MHz |
| 2 | 128.72 / 211.60 / 188.25 MHz | 125.71 / 209.16 / 207.08 MHz |
| 3 | 128.37 / 218.29 / 212.27 MHz | 131.58 / 210.30 / 186.88 MHz |

The upgrade's seed-1 link miss is `acked_fifo.write_pointer` into `acked_ready` (2.12 + 2.96 ns), a path of the acknowledged-segment FIFO that the parameter does not touch. The upgrade's engine-clock worst paths are in the alias builder's stack top (seed 1) and the scheduler's refill and finished flags (seeds 2 and 3), none through the profile logic.

## Shipping build against the RTL before the parameter

We compared the shipping build (`UPGRADE_SLOT` 0) of the three limited units with their RTL at b4c6fe6's parent, using Yosys `equiv_make` and `equiv_simple -seq 2` after `proc`, `flatten`, `memory -nomap`, `memory_map -rom-only` and `async2sync`, with the new profile port removed from the new design:

| Unit | Proven | Unproven | Verdict |
|---|---|---|---|
| `table_builder` with `alias_builder` | 1,136 | 0 | equivalent (`equiv_status -assert` passes) |
| `engine_tables` | 1,593 | 48 (`image_settings` of both banks) | undecided |
| `engine_loop` with `engine_multiply` | 2,786 | 40 (`reader_consume_count`, `done_valid`, `done_slot`) | undecided |

The `table_builder` check closes the one that `runs/upgrade-growth-2bdac9a.md` left unrun. `equiv_simple -seq 5` leaves the same cells in the two engine units, and `equiv_induct` cannot model their block RAMs, so for them we have the token-for-token simulations alone. The RTL of the unproven registers reads the same in both versions.

## Not run

- The upgrade build's place and route on the whole design, its bitstream and its whole-engine out-of-context run.
- `sim-full-upgrade` on `profile1_rate_even`, `profile1_rate_lz77`, `profile1_rate_sparse`, `profile1_rate_dense` and the profile-0 rate cases.
- The first-cycle, boot, link-error, host-protocol and ring tests on the upgrade build.
- A formal equivalence check of `control_scheduler`, `engine` and the host units' shipping build against their RTL before the parameter.
