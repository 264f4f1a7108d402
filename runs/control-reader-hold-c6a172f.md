# Parse hold for a first load's section read (c6a172f)

## Cause

The first builder job of every budget run waited 429 cycles for its first section word. After reset every link image number is fenced, so the first load of image 0 waits for the fence answer. A trace of `sparse_planes_p1` (upgrade build, seed 1, stalls off) at the RTL of 1f6fbc4 shows the order:

```
T 561 parsed tag 0 code 0
T 564 pick parse state 1          header of image 1
T 644 pick parse state 7          first 64-entry table chunk of image 1
T 646 read accepted owner 1 len 767
T 651 build start tag 0
T 653 section waiting             ... until the 768-byte read has landed
```

The reader already puts section reads ahead of parse reads, but only among requests that are waiting. The table chunk was picked seven cycles before the load started, so the section read queued behind all 192 of its words.

## Fix

The scheduler raises `parse_hold` while a ready image has its first load to do and every engine has a free bank (or a starving engine has one), so that only the builder or the number fence stands between it and its start. The parser's reader takes no header or table read while the hold is up. Refills and section reads are not held. The hold is kept one cycle past the start, because the builder raises its section read in the cycle in which the registered hold would otherwise fall. The held reads belong to younger images, which a first load never waits for, so the hold cannot lock the unit.

It differs from the hold of c5c3daa (reverted in b0d6685) in the bank condition and the extra cycle. The earlier hold was up whenever a first load was pending, also while no engine had a bank for it.

With the hold the first section word comes 43 cycles after the start, and the parse of image 1 goes on between the two section reads of image 0:

```
T 651 build start tag 0
T 653 pick section 511
T 694 first section word
T 923 pick parse state 1
T 1000 pick section 77
```

## Budget

`make -C sim/control upgrade-budget`, upgrade build, job cycles from the start, stalls off, seed 1:

| Run | 1f6fbc4 longest job | c6a172f longest job | Margin at c6a172f |
|---|---|---|---|
| `sparse_planes_p0` | 3,218 | 2,854 | 4.2 us |
| `sparse_planes_p1` | 3,521 | 3,151 | 0.9 us |
| `small_images_p0` | 2,815 | 2,818 | 4.6 us |
| `small_images_p1` | 3,065 | 2,921 | 3.4 us |

```
sparse_planes_p1   1  40  473  590  25221  3151  3139  35.0  0.9  meets
upgrade_budget: every run passed
```

The run at the parent of c6a172f failed on `sparse_planes_p1` (3.2 us short), which the known-failure list then excused. The list is now empty, and the script fails a listed run that passes, so the hold had to leave it.

```
make -C sim/control test           98 of 98 passed (1 min 51 s)
make -C sim/control upgrade-budget every run passed
make lint                          no warning
```

## Timing out of context

`sim/control/ooc_timing.sh` from a copy of the RTL that `diff -r` shows equal to an export of c6a172f, with engine 120, SDRAM 133.33 and link 200 MHz:

```
UPGRADE=<0|1> SEED=<n> sh sim/control/ooc_timing.sh <folder>
python3 flow/check_crossings.py <folder>/report.json
```

| Build | Seed | Engine 1f6fbc4 (run 25) | Engine c6a172f | SDRAM | Link | Worst engine path at c6a172f |
|---|---|---|---|---|---|---|
| shipping | 1 | 128.50 | 124.01 | 154.49 | 221.43 | alias builder `set_busy` into `over_top_cutoff`, 1.65 / 6.41 ns |
| shipping | 2 | 129.89 | 130.29 | 190.95 | **196.93** | alias builder `set_busy` into `under_top`, 1.84 / 5.84 ns |
| shipping | 3 | 124.89 | 128.52 | 189.93 | 216.83 | scheduler `next_tag` into `scan_now`, 1.84 / 5.95 ns |
| upgrade | 1 | 126.97 | 127.32 | 210.30 | 219.83 | `engine_abort_request` into the parser's `read_length` enable, 1.65 / 6.20 ns |
| upgrade | 2 | 126.97 | 130.34 | 199.80 | 218.20 | builder `state` into the scheduler's `bank_state`, 1.84 / 5.84 ns |
| upgrade | 3 | 120.93 | 122.68 | 212.77 | 213.63 | builder `state` into the scheduler's `bank_state`, 1.84 / 6.32 ns |

The engine clock meets 120 MHz on all three seeds of both builds, with 2.2% margin at worst (upgrade seed 3). Only upgrade seed 1's path touches the reader's request logic, which the hold joins, and it keeps 6%. The link clock misses 200 MHz on shipping seed 2 in the acknowledged-segment FIFO, the known issue of that FIFO's registered `write_ready`. The crossing check passes on all six routes (50 endpoints in 16 groups). Synthesis gives 6,114 LUT4 and 4,248 flip-flops in the shipping build, 40 LUT4 more than run 25 (6,074), and 6,143 LUT4 in the upgrade build.

## Planted faults

`make -C sim/control faults` at c6a172f caught 13 of 16 (5 min 51 s). `retire_race` and `number_order` are the known misses. `three_bits`, caught before only on the link reset run's seed 9, was missed there, because the hold moves the parse and so the race that the seed met. The script at the parent of c6a172f, run from an export with the same prepared runs, still catches it on seed 9:

```
HIT   three_bits         reset_sequence:link_reset:9: ERROR 1 at cycle 10939: image 11 done after 0 of 1 segment acknowledgements
```

A sweep of seeds 1 to 40 of the link reset, plain, engine reset and link pause runs with the planted copy of c6a172f found link reset seeds 12 and 20, which the unchanged RTL passes. Seed 12 was added to the fault's runs, so the script now catches 14 of 16 again:

```
HIT   three_bits         reset_sequence:link_reset:12: ERROR 1 at cycle 11272: image 11 done after 0 of 1 segment acknowledgements
```

The catch stays thin, two seeds in 160 runs.

## Full-length case

`small_p1` (095bee2) holds 32 near-empty 768 x 512 images of 3 planes, each coded with all 40 profile-1 clusters (the generator spreads the contexts over the clusters in turn, because the encoder's own clustering gives fewer than 40 on so few values). They carry 18,432 to 19,100 tokens, 601,071 in all, in 72 segments each. It joined the upgrade build's full-length rate runs after this change.

```
SIM_JOBS=1 sim/top/run_tests.sh build/sim/top_upgrade/tb_top <logs> /dev/null \
    rate:+select=small_p1:+cases=build/small_upgrade:+list=small_p1.list:+min_tokens=340
RATE small_p1: 344.5 million tokens/s out, slowest codestream after the first 30.9 MB/s in
tb_top: 2304 segments and 601071 tokens matched, 32 images
```

| RTL | `small_p1` |
|---|---|
| parent of c6a172f (no hold) | 344.6 M tokens/s, pass |
| c6a172f | 344.5 M tokens/s, pass |

The case passes without the hold too, so the top-level rate does not reach the first job's wait, and the hold is tested only by the budget run. We did not trace the first load at the top level.

Eight of the upgrade build's existing rate cases were run on the same RTL from `make cases` (814 files, every one equal to the manifest's), as `sim-full-upgrade` runs them:

| Case | c6a172f | 7b49cdf (review record) |
|---|---|---|
| `profile1_rate_small`, 64 images | 344.1 M tokens/s, pass | 344.6 |
| `profile1_rate_sparse`, 20 images | 344.8 M tokens/s, pass | not run |
| `profile1_rate_skewed`, 8 images | 352.8 M tokens/s, pass | 353.1 |
| `rate_small` (profile 0, upgrade build), 64 images | 343.8 M tokens/s, pass | not run |
| `rate_sparse` (profile 0, upgrade build), 20 images | 344.7 M tokens/s, pass | not run |
| `rate_mixed` (profile 0, upgrade build), 5 images | 351.9 M tokens/s, pass | not run |
| `profile1_rate_even`, 1 image | 355.1 M tokens/s, pass | not run |
| `profile1_rate_lz77`, 1 image | 352.7 M tokens/s, pass | not run |

The dense and alternating cases of both builds, the profile-0 even, skewed and LZ77 cases and the whole shipping-build `sim-full` were not run with the hold.

The top-level short tests pass on the RTL of c6a172f (testbench of aa520a4's parent with the turn counters): `smoke`, `cases`, `flash`, `host_protocol`, `link_errors`, `slots_busy`, `resets`, `ring_full`, `retire_window`, `sdram_reset_link_off`, `sdram_reset_long` and `profile_rejected` in the shipping build (12 of 12), and `profile0`, `profile1` and `profile_limits` in the upgrade build (3 of 3). The first-cycle set (`make -j2 -C sim/first_cycle ... run` on this RTL) passes 89 with its one known failure `rings_phases_strict`, and `make -C sim boot` passes.

## Not checked

- The whole design was not synthesized or placed with this change.
- A later load of an image that already has its number (an engine that lacked it gets a bank) is not covered by the hold, and its section read can still queue behind a table chunk.
- While the fence is not answered (sustained receiver back-pressure) the parser stays held. The images it would parse are younger and could not load before, but their header and table checks, and so their error reports, come later.
