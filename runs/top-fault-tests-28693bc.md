# Top-level tests of the four release 2.1 faults (28693bc)

Four tests were added to the top-level testbench at ff2aaf7 and 28693bc, one for each fault of release 2.1 (607d89e). Each drives the card only through its pins and judges it by what the host sees: the status log and counters, the flash buffer, the receiver model's segments and the scoreboard. Hierarchical references time a stimulus and count the resets for the run's own checks, and none is a pass criterion.

- `engine_reset_retire` decodes `basic` and `single_symbol` in turn, one image at a time. Once the receiver holds every segment of an image, the key is written, and the `CONTROL` write of bit 2 is queued so that the reset level rises at a swept delay after the end of the credit message that first carries the acknowledgement past the image's last frame (the receiver model keeps that end time). The sweep runs from 150 to 400 ns in 5 ns steps, and the write is cleared about 200 ns later. Each image must leave the open state within 200 us, as done, aborted or done with bit 14, and `IMAGES_DECODED` and `IMAGES_ABORTED` must count those states. The landings are sorted and no gap between two may exceed 12 ns, which `+reset_step=40` shows failing (six gaps reported).
- `link_reset_epoch` sends `single_symbol` until the receiver expects a number other than 0, then writes 255, 256 and 257 pairs of `CONTROL` bit 3 set and clear in turn. The resets come 0.160 us apart and no sync word reaches the receiver between the first and the last of a burst, both checked in the run. The image sent after each burst must show done within the time the same image took before the burst plus 25.2 us: a training of 1,024 words (6.83 us), the sync word and one credit loop (1.77 us), and once more after a credit timeout (8.0 us).
- `flash_cut_erase` erases a sector of the upgrade slot and resets the bridge domain 6, 16 and 26 us after the `FLASH_COMMAND` write, with the erase running at the part (checked). The page read of 0x123700 (golden region, preloaded by the model as `i * 7 + 3`) is queued as soon as the reset begins, `PORT_STATUS` bit 7 is polled, and the 64 `FLASH_BUFFER` words must equal the page. The flash model now ignores every command but a status read while busy and counts it, and the count must stay 0 in this and every other top-level test and in `tb_boot`. The model's erase takes 100 us, far inside the window's give-up time of 2^28 cycles (2.7 s). `make -C sim selftest` shows the model ignoring and counting a read while busy, and `make -C sim boot` passes at ff2aaf7 on 607d89e (3 programs, 4 erases, 0 commands ignored while busy).
- The rate runs of `make_short_segment_cases.py` send three copies of each all-zero image back to back with the receiver freeing a frame 100 ns after it lands, and take the rate between 20% and 80% of the tokens (`+middle_rate`). The existing rate runs take the whole run at a 60 ns drain. The window gives the figures of the fault report, and the whole run gives 308.3, 331.3 and 320.6 M tokens/s on 607d89e because it includes the first table load and the last image's tail.

Tests 1 to 3 are in `SHORT_TESTS`. `engine_reset_retire` was also run on the upgrade build at 607d89e, where it gave the same log to the picosecond on these profile-0 images (79 s), so it stays out of `UPGRADE_TESTS` to save CI time. The rate runs are in `sim-full` (profile 0) and `sim-full-upgrade` (both profiles).

## Results

Every run uses `+verilator+seed+7`. The 607d89e runs are the testbench of 28693bc on the worktree's own RTL, built with `make -C sim build/sim/top/tb_top` and `build/sim/top_upgrade/tb_top`. The mended runs use the same testbench on the RTL of a scratch merge (3ce39b4, not a branch) of the host fixes at d6f89e4, the epoch rule at e7caa21 and the rate change at 5f54bf6, exported with `git archive` and built with `make -C sim BUILD=build/sim_merged RTL_ROOT=build/rtl_merged/rtl build/sim_merged/top/tb_top`. The short tests ran as `sim/top/run_tests.sh build/sim_merged/top/tb_top build/logs_merged/short sim/top/known_failures.txt engine_reset_retire link_reset_epoch flash_cut_erase` (two at once), and the rate runs with the entries of `ZERO_TEST` in `sim/Makefile`. Wall times are from a machine at a load of 7 to 9.

| Test | 607d89e | Mended (3ce39b4) | Wall time |
|---|---|---|---|
| `engine_reset_retire` | fails: 6 of 51 images stay open (17 done, 28 aborted) | passes: 24 done, 27 aborted, 0 open | 80 s / 68 s |
| `engine_reset_retire`, upgrade build | fails, the same log to the picosecond | passes, the same log as the shipping build | 79 s / 65 s |
| `link_reset_epoch` | fails after 256 resets, passes after 255 and 257 | passes all three | 8 s / 9 s |
| `flash_cut_erase` | fails at all three cuts: 64 of 64 words `0xFFFFFFFF`, one command reached the busy part each time | passes all three | 11 s / 18 s |
| `rate` short80, p0 / p1 | 317.1 / 317.4 M tokens/s | 343.7 / 342.6 | 10 to 13 s |
| `rate` short128, p0 / p1 | 333.1 / 333.1 | 349.2 / 349.2 | |
| `rate` short256, p0 / p1 | 335.4 / 335.5 | 351.4 / 351.8 | |

The profile-0 rate figures are the same in the shipping and upgrade builds, at 607d89e and on the mended RTL, and profile 1 runs in the upgrade build. Every token matched the model in every rate run (92,160, 147,456 and 104,448 tokens for the three sizes).

Failing lines at 607d89e:

```
tb_top: basic/0, reset 250 ns after its acknowledgement: CONTROL bit 2 set 241.5 ns after the message end for 210.0 ns, LOG_STATE 001b0014 mask 0000
ERROR tb_top: basic/0, reset 250 ns after its acknowledgement: LOG_STATE 001b0014 200 us after the engine reset, the image never ended
tb_top: 51 rounds, CONTROL bit 2 set from 154.8 to 406.6 ns after the message end; 17 done, 0 done with bit 14, 28 aborted, 6 open
tb_top: single_symbol/0 after 256 link resets: LOG_STATE 00130003 mask 0000 65.4 us after the last reset, 0 of 2 segments; receiver epoch 0 expects 16, 0 sync words adopted since the resets
ERROR tb_top: single_symbol/0 after 256 link resets: not done 59.0 us after the resets
ERROR tb_top: FLASH_BUFFER word 0 reads ffffffff, the page holds 18110a03
ERROR tb_top: 1 commands other than a status read reached the flash while it erased
ERROR tb_top: output rate 317.1 M tokens/s below 340.0
```

The images that stayed open at 607d89e had their resets land 241 to 327 ns after the message end, all but one of them `basic`. The other images ended aborted up to 307 ns and done from 297 ns, and every image ended done from 330 ns on. On the mended RTL the three `basic` images with resets at 241.5, 280.6 and 285.2 ns ended done where 607d89e lost the first two. The mended runs:

```
tb_top: 51 rounds, CONTROL bit 2 set from 154.8 to 398.4 ns after the message end; 24 done, 0 done with bit 14, 27 aborted, 0 open
tb_top: single_symbol/0 after 256 link resets: LOG_STATE 000c0003 mask 0000 33.8 us after the last reset, 2 of 2 segments; receiver epoch 3 expects 8, 1 sync words adopted since the resets
tb_top: erase cut 16 us after its command: page read done 259.9 us after the reset, FLASH_COMMAND 00000000, part busy 0
RATE short80_p0: 343.7 million tokens/s out between 18480 and 73760 tokens
```

## What failed or went unchecked

- The tests fail on this branch's own RTL, so `engine_reset_retire`, `link_reset_epoch` and `flash_cut_erase` are listed in `sim/top/known_failures.txt` and the six rate runs in `full_known_failures.txt`. Each passes on the mended RTL, where `run_tests.sh` then fails them as listed passes, so the entries must leave the lists where the mends are merged.
- No image ended done with bit 14 in either sweep, so the case of a reset that cuts the release after the done event was not seen.
- The upgrade build of `engine_reset_retire` gave the same results as the shipping build on these profile-0 images, at 607d89e and on the mended RTL, so the 225 ns upgrade window of the fault report was not seen apart from the shipping one. The sweep covers both figures.
- `make -C sim boot` and `make -C sim selftest` passed with the new flash model on 607d89e only. The 16 earlier entries of `SHORT_TESTS` also passed on 607d89e with the changed models, so the new checks raise no failure there.
- On the mended RTL all 19 entries of `SHORT_TESTS` passed with this testbench (`run_tests.sh` with no known failures, two at once; `link_reset_later` and `segment_residues` once their generated cases were made). The `sim-short`, `sim-full` and `sim-full-upgrade` targets themselves were not run, so the first-cycle set, the upgrade build's short tests and the other full-length rate runs were not rerun here.
