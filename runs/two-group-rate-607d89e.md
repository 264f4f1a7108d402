# Two-group images of full blocks at 607d89e

The engines reach 340 M tokens/s only on images that meet the table builder's condition `B + L + t <= T / 340 M` (specification, Control, Table builder). An image of 160 x 128 pixels has two groups, and one plane of full blocks gives `T` = 20,480 tokens in 20 segments of 1,024 tokens. `T / 340 M` is 60.2 us, less than the 68.3 us that one segment takes alone (`t = 6 x 1,024 / 90 MHz`), so such images cannot keep 340 M. We ran them to give the specification the figure they reach.

## Runs

One codestream, copied 32 times back to back. The blocks are full (63 values each, so 64 tokens a block), every value 1 and 0.7% of them 2 (seeded), and the cluster map spreads the contexts over every cluster of the profile (`context % clusters`), so the builder loads 36 clusters in profile 0 and 40 in profile 1. The profile-0 codestream is 744 bytes (0.29 bits a token), the profile-1 one 812 bytes (0.32). The script is in `build/`, not committed:

```
rng = random.Random("full160:0.007")
blocks = zero_blocks(160, 128, 1)   # then every block[:] = [2 if rng.random() < 0.007 else 1 for _ in range(63)]
clusters = PROFILES[profile].clusters
data = encode(CoefficientImage(160, 128, 1, blocks), profile=profile,
              cluster_map=[c % clusters for c in range(context_count(1, profile))])
```

```
build/sim/top/tb_top +test=rate +verilator+seed+7 +select=full160_p0 +cases=build/cases_docs +list=full160_p0.list
```

The upgrade runs used a build of the same testbench with `-GUPGRADE_SLOT=1` and a probe that only prints the receiver's frames (see `runs/short-frames-607d89e.md`). Every token matched the model in every run.

| Build, images | Copies | First to last token | 20% to 80% |
|---|---|---|---|
| shipping, profile 0 | 32 | 307.5 M tokens/s | |
| shipping, profile 0 | 16 | 307.3 | 307.2 |
| shipping, profile 0 | 8 | 305.9 | 302.1 |
| shipping, profile 0 | 3 | 302.8 | 322.4 |
| upgrade, profile 1 | 32 | 302.1 | 302.0 |
| upgrade, profile 1 | 3 | 302.8 | 310.5 |

Seeds 1 and 2 gave the same figures as seed 7 for three shipping copies. The 32-copy runs are the steady figure, and the specification quotes them.

```
TURNS full160_p0: token                              655359     turns  85.19%  306.7 M/s
TURNS full160_p0: empty slot, table load             56364      turns   7.33%   26.4 M/s
TURNS full160_p0: empty slot, next load, builder busy 44339      turns   5.76%   20.7 M/s
```

The lost turns are the slots that wait for a table load or for the builder, as the condition predicts. An image holds a bank in each engine until its last 68 us segment ends, so the next image's tables load behind it.

## Not checked

- Figures of 297.8 M (shipping) and 295.1 M (upgrade, 40 clusters) were given for such images before this record. Images made as above give 307.5 M and 302.1 M, about 3% more. The codestreams behind the earlier figures were not at hand, so the difference was not traced, and the specification gives the figures of this record.
- Only seed 7 was run with 32 copies.
