# Profile-1 cases

The profile-1 worst-case set and rate cases were generated and checked at 69dde68 (the builders are unchanged at eea81dc), and the shipping image's top-level `cases` test was run at eea81dc on the RTL of that tree, which has no profile-1 change.

```
python3 -m model gen-cases --out tests/cases --only <every committed case>
MODEL_WORKERS=3 python3 -m model gen-cases --out build/cases --large
python3 -m model check-manifest tests/cases
python3 -m model check-manifest build/cases --manifest tests/cases/manifest.json --large
python3 -m model case-load build/cases rate_even profile1_rate_even ...
```

The large run took 5 min 50 s with three workers at a load of about 10. Both checks pass, on 416 and 814 files. The 36 earlier cases regenerate with the same SHA-256 sums, and their manifest entries differ only in the new `builds` field. Of them, `bad_header` alone is the shipping image's only, because its profile-byte edit is a well-formed profile-1 header on the upgrade image.

## Committed cases

| Case | Codestreams | Bytes | Tokens | Error masks |
|---|---|---|---|---|
| profile1_all_clusters | 1 | 45,920 | 46,279 | 0000 |
| profile1_high_entropy | 1 | 15,772 | 12,288 | 0000 |
| profile1_lz77 | 2 | 5,532 | 56,420 | 0000 |
| profile1_groups_24 | 1 | 4,644 | 36,343 | 0000 |
| profile1_groups_35 | 1 | 2,896 | 22,623 | 0000 |
| profile1_contexts | 1 | 45,080 | 107,141 | 0000 |
| profile1_bad_header | 20 | 14,988 | 2,170 | 0004 five times, 0008 twice, 0020 three times, each followed by 0000 |
| profile1_refused | 4 | 2,008 | 162 | 0004 twice on the shipping image, each followed by 0000 |

## Rate cases

From `case-load`. Link words count every frame under the frame rule, and the link limit is 150 MHz times the tokens a word.

| Case | Images | Tokens | Clusters | Bits a token | Tokens a word | Link limit (M/s) |
|---|---|---|---|---|---|---|
| profile1_rate_even | 1 | 7,582,148 | 40 | 1.960 | 2.614 | 392.0 |
| profile1_rate_skewed | 8 | 1,740,412 | 40 | 1.753 | 2.610 | 391.5 |
| profile1_rate_lz77 | 1 | 4,087,832 | 40 | 1.877 | 2.616 | 392.4 |
| profile1_rate_sparse | 20 | 1,164,960 | 9 | 0.577 | 2.565 | 384.7 |
| profile1_rate_small | 64 | 1,267,453 | 23 to 40 | 0.963 | 2.578 | 386.7 |
| profile1_rate_dense | 1 | 12,327,823 | 40 | 4.423 | 2.617 | 392.6 |

The shipping rate cases give 1.957, 1.751, 1.870, 0.572, 0.942 and 4.425 bits a token in the same run, so the profile-1 cases load the link alike.

## Shipping image with the new list

`cases.list` now adds `profile1_refused`, two good profile-1 images that the shipping image must refuse, each followed by a profile-0 image.

```
build/sim/top/tb_top +test=cases +verilator+seed+7
build/sim/top/tb_top +test=cases +select=profile1_refused +verilator+seed+7
```

```
tb_top: 442 segments and 106527 tokens matched, 181 images
PASS tb_top cases
tb_top: 2 segments and 162 tokens matched, 4 images
PASS tb_top cases
```

The whole list ran in 57 s.

## Not run

No image decodes profile 1 yet, so no profile-1 case has run on RTL, and no rate case has run at full length. The other short top-level tests were not run, because only the case lists changed for them.

## Sizes of the profile-1 rate cases

The model part of the verification notes held this table up to 7b49cdf. The figures are those of the manifest that this run wrote.

| Rate case | Contents | Bytes | Tokens | Bits a token |
|---|---|---|---|---|
| profile1_rate_even | 2048x2048, 2 planes, every group alike | 1,857,912 | 7,582,148 | 1.960 |
| profile1_rate_skewed | 8 images of 768x512, 3 planes, 4 of 24 groups hold 90.0 to 90.5% of tokens | 381,420 | 1,740,412 | 1.753 |
| profile1_rate_lz77 | 2048x2048, 61% of values copied | 958,900 | 4,087,832 | 1.877 |
| profile1_rate_sparse | 20 images of 1376x1008 and 1248x880, 3 all-zero planes | 84,080 | 1,164,960 | 0.577 |
| profile1_rate_small | 64 images of 768x512, 3 sparse planes | 152,536 | 1,267,453 | 0.963 |
| profile1_rate_dense | 2048x2048, 3 planes | 6,815,752 | 12,327,823 | 4.423 |
