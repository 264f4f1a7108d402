# Rate cases of images with fewer than 24 groups at b1be65c

The specification promises 340 M tokens/s on an image that meets the table builder's condition `B + L + t <= T / 340 M` (Control, Table builder), whatever its group count. We added rate cases of small images to `sim-full` and `sim-full-upgrade`, some that meet the condition and some that do not, and ran them on the RTL of b1be65c. The images that meet it leave above 340 M there, the images that miss it leave at 254.5 to 284.1 M, and one at its edge leaves at 335.6 M.

## Cases

`sim/top/make_few_group_cases.py` writes every list into `build/few_group` (`make -C sim build/few_group/narrow256_p0.list`, about 8 s). Every block is full (63 values, the last nonzero, so 64 tokens a block) and each image is seeded on its own. The script decodes each codestream with the model, compares the tokens with the image, and stops with the failing figures when an image leaves its ranges.

- `narrow256_p0`, `narrow256_p1`: six 32 x 640 images of values 0 and 1, one plane, in 256-token segments, with a cluster map `context % clusters` so that the builder loads 36 or 40 clusters. A segment is a band of whole block rows, so only a group four blocks wide gives rows of 256 tokens, and 80 such segments need 80 block rows, which is five groups.
- `twogroup_p0`, `twogroup_p1`: six 160 x 128 images (two groups) made the same way and cut at 256 tokens. The first group's rows of 1,024 tokens cannot be split, so each image has 16 segments of 1,024 and 16 of 256.
- `fewgroup_p0` (224 x 112, 112 x 224, 160 x 160) and `fewgroup_mix` (224 x 112 in profile 0, 112 x 224 in profile 1 with 37 clusters, 176 x 144 in profile 0): one plane at the encoder's 1,024-token cut, values 0 with a share of 0.72 and otherwise 1 plus a geometric variable of mean 0.2.
- `wide3_p0`: four 256 x 128 images (two groups) in three planes, and `wide1_p0`: six in one plane, both with the values of the few-group set.

`B` below is the builder's write count `1 + C + 65 N` at 90 MHz, an estimate that leaves out the section read. `L` is the room left for the first read's latency, and a negative value means that the condition fails for any `L`.

| List | Groups | Tokens | Segments, longest | Clusters | Bytes | Bits a token | `T / 340 M` | `t` | `B` | Room for `L` |
|---|---|---|---|---|---|---|---|---|---|---|
| `narrow256_p0` | 5 | 20,480 | 80, 256 | 36 | 2,424 to 2,460 | 0.947 to 0.961 | 60.2 us | 17.1 us | 27.6 us | 15.6 us |
| `narrow256_p1` | 5 | 20,480 | 80, 256 | 40 | 2,440 to 2,496 | 0.953 to 0.975 | 60.2 | 17.1 | 30.7 | 12.5 |
| `twogroup_p0` | 2 | 20,480 | 32, 1,024 | 36 | 1,004 to 1,028 | 0.392 to 0.402 | 60.2 | 68.3 | 27.6 | -35.6 |
| `twogroup_p1` | 2 | 20,480 | 32, 1,024 | 40 | 1,012 to 1,024 | 0.395 to 0.400 | 60.2 | 68.3 | 30.7 | -38.7 |
| `fewgroup_p0` | 2, 2, 4 | 25,088 to 25,600 | 25 to 28, 1,024 | 36 | 4,376 to 4,408 | 1.377 to 1.403 | 73.8 to 75.3 | 59.7 to 68.3 | 27.6 | -13.6 to -22.1 |
| `fewgroup_mix` | 2, 2, 4 | 25,088 to 25,344 | 27 to 28, 1,024 | 36, 37 | 4,380 to 4,420 | 1.395 to 1.409 | 73.8 to 74.5 | 59.7 to 68.3 | 27.6, 28.5 | -14.4 to -21.3 |
| `wide1_p0` | 2 | 32,768 | 32, 1,024 | 36 | 5,464 to 5,608 | 1.334 to 1.369 | 96.4 | 68.3 | 27.6 | 0.5 |
| `wide3_p0` | 2 | 98,304 | 96, 1,024 | 36 | 16,120 to 16,216 | 1.312 to 1.320 | 289.1 | 68.3 | 30.8 | 190.1 |

With the specification's bound `B <= 39.1 us`, `narrow256` keeps 4.1 us for `L`. Its values land at 0.38 to 0.42 bits a token in the segment data (0.384 to 0.407), which the script checks, while the whole codestream takes about 0.96. Eighty table entries of 12 bytes and 80 final states of 4 bytes alone cost 0.50 bits a token. The two-group images reach 0.38 to 0.42 over the whole codestream.

```
narrow256_p0 0: 32x640, planes 1, profile 0, 20480 tokens, 80 segments of up to 256 tokens, 36 clusters, 2452 bytes, 0.958 bits a token (0.391 in segment data)
twogroup_p1 0: 160x128, planes 1, profile 1, 20480 tokens, 32 segments of up to 1024 tokens, 40 clusters, 1016 bytes, 0.397 bits a token (0.105 in segment data)
fewgroup_mix 1: 112x224, planes 1, profile 1, 25088 tokens, 28 segments of up to 896 tokens, 37 clusters, 4420 bytes, 1.409 bits a token (1.160 in segment data)
```

The checks were seen to fail. A first choice of zero share put `narrow256_p1` image 1 at 0.422 bits a token in the segment data, and the script stopped on it. A 160 x 128 image checked against the `narrow256` ranges stops with `segments 32 outside 80 to 80; longest 1024 outside 256 to 256; data_bits 0.321 outside 0.38 to 0.42`.

## Runs

Both testbenches were built from b1be65c (`make -C sim $PWD/build/sim/top/tb_top` and the same for `top_upgrade`, about 16 minutes each). Each case ran through `run_tests.sh` with the entry that `sim-full` or `sim-full-upgrade` gives it, for example:

```
sim/top/run_tests.sh build/sim/top/tb_top <logs> sim/top/full_known_failures.txt \
    rate:+select=narrow256_p0:+cases=build/few_group:+list=narrow256_p0.list:+drain_ns=100:+middle_rate:+min_tokens=340
```

The 256-token and two-group sets also ran with `:+verilator+seed+1` to `+4` added. `wide1_p0` ran by hand in the same way and is in no target. Every token of every run matched the model.

| List | Build | 20% to 80% of tokens, M/s | First to last | Seeds 1 to 4 | Result | Wall time |
|---|---|---|---|---|---|---|
| `narrow256_p0` | shipping | 354.7 | 352.4 | 354.7 each | pass | 12 s |
| `twogroup_p0` | shipping | 264.4 | 259.0 | 264.4 each | fail | 15 s |
| `fewgroup_p0` | shipping | 278.6 | 247.3 | not run | fail | 11 s |
| `wide3_p0` | shipping | 358.7 | 356.3 | not run | pass | 28 s |
| `wide1_p0` | shipping | 335.6 | 322.1 | not run | fail | 17 s |
| `narrow256_p1` | upgrade | 354.9 | 351.2 | 354.9 each | pass | 12 s |
| `twogroup_p1` | upgrade | 254.5 | 263.4 | 254.5 each | fail | 16 s |
| `fewgroup_mix` | upgrade | 284.1 | 246.7 | not run | fail | 11 s |

```
RATE narrow256_p0: 354.7 million tokens/s out between 24628 and 98360 tokens
RATE twogroup_p0: 264.4 million tokens/s out between 24648 and 98344 tokens
RATE twogroup_p1: 254.5 million tokens/s out between 24648 and 98324 tokens
RATE fewgroup_p0: 278.6 million tokens/s out between 15204 and 60676 tokens
RATE fewgroup_mix: 284.1 million tokens/s out between 15120 and 60424 tokens
RATE wide1_p0: 335.6 million tokens/s out between 39360 and 157340 tokens
TURNS narrow256_p0: token                              122879     turns  96.33%  346.8 M/s (engines 30720 30720 30719 30720)
TURNS narrow256_p0: empty slot, table load             24         turns   0.02%    0.1 M/s (engines 6 0 0 18)
TURNS twogroup_p0: token                              122879     turns  71.08%  255.9 M/s (engines 31231 37120 26880 27648)
TURNS twogroup_p0: empty slot, table load             19705      turns  11.40%   41.0 M/s (engines 3087 3867 6209 6542)
TURNS twogroup_p0: empty slot, next load, builder busy 6953       turns   4.02%   14.5 M/s (engines 1019 303 2773 2858)
TURNS twogroup_p1: empty slot, table load             25041      turns  14.72%   53.0 M/s (engines 6843 4941 6822 6435)
TURNS fewgroup_p0: empty slot, table load             6296       turns   5.60%   20.2 M/s (engines 1338 1148 1672 2138)
TURNS fewgroup_p0: empty slot, no image               24600      turns  21.87%   78.7 M/s (engines 7951 1599 7040 8010)
```

`+middle_rate` takes every list. The host sends each codestream after the first at 185 to 395 MB/s, so the last image is in before 20% of the tokens have left, and no run failed that check.

## Findings

- The images that meet the condition, `narrow256` in both builds and `wide3_p0`, keep 340 M at b1be65c. Their segments are all of one length, the engines' token shares stay equal and table loads cost 0.1 M/s or less.
- The two-group images cut at 256 tokens lose 11.4% (shipping) and 14.7% (upgrade) of turns to table loads, and the shipping engines' shares drift to 26,880 to 37,120 tokens. They miss the condition by 35 us because of their 68.3 us segments, so the specification does not promise 340 M for them.
- The few-group images miss the condition by 14 to 22 us. With three images the tail after the last assignment takes 22% of the run's turns, but the 20% to 80% window ends inside the third image.
- `wide1_p0` meets the condition only while `L` stays under about 0.5 us, and leaves at 335.6 M.

## Not checked

- `sim-full` and `sim-full-upgrade` were not run whole. With `sim/top/full_known_failures.txt` unchanged, both fail at b1be65c on `twogroup` and `fewgroup`.
- The Verilator seed moves only the link's credit and idle cycles here (seed 1 against seed 7: 4,634 and 4,656 cycles with no frame built). Every rate figure was the same to 0.1 M in all five seeds.
- `B` was not measured. `wide3_p0` and `wide1_p0` ran in the shipping build only, and no profile-1 form of them was made.
- An image of two groups with 80 segments of 256 tokens in one plane cannot be made, because two groups hold at most 32 block rows.
