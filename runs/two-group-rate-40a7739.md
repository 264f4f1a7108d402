# Two-group images of full blocks after slot pre-assignment (40a7739)

`runs/two-group-rate-607d89e.md` gave 307.5 M tokens/s (shipping) and 302.1 M (upgrade, 40 clusters) for 32 images of 160 x 128 pixels of full blocks back to back (two groups, 20,480 tokens in 20 segments of 1,024, 0.29 and 0.32 bits a token). On the integrated RTL of 40a7739, with slot pre-assignment (5f54bf6), the same codestreams leave at 290.5 M and 283.6 M, 5.5% and 6.1% less. The slots lose more turns waiting for table loads, and the engines' shares of the tokens drift apart.

## Runs

The testbench of 40a7739, built with the print-only probe of `runs/short-frames-607d89e.md`, seed 7:

```
build/sim/top/tb_top +test=rate +verilator+seed+7 +select=full160_p0 +cases=<cases> +list=full160_p0.list
build/sim/top_upgrade/tb_top +test=rate +verilator+seed+7 +select=full160_p1 +cases=<cases> +list=full160_p1.list
```

`+middle_rate` cannot take these lists, since more than 20% of the tokens arrive before the last of 32 images is sent and the test fails on that, so the figures are first to last, as before. Every token matched the model.

| Build, images | 607d89e | 40a7739 | Empty slot, table load | Builder busy | Tokens by engine at 40a7739 |
|---|---|---|---|---|---|
| shipping, profile 0 | 307.5 M tokens/s | 290.5 | 7.3% to 12.8% | 5.8% to 4.3% | 153,600 / 175,104 / 151,551 / 175,104 |
| upgrade, profile 1 | 302.1 | 283.6 | 7.8% to 14.2% | 7.0% to 4.6% | 155,648 / 154,624 / 181,247 / 163,840 |

```
RATE full160_p0: 290.5 million tokens/s out, slowest codestream after the first 7.8 MB/s in
TURNS full160_p0: empty slot, table load             103803     turns  12.75%   45.9 M/s (engines 36311 17604 34822 15066)
SLOTS full160_p0: 599 assignments 4079.1 cycles after the slot's end beat, 613 starts 2685.7 cycles after the assignment
```

## Cause

The scheduler gives a busy slot a next segment only while no engine has a free slot with a usable bank, but once given, the segment waits for its own slot's 68 us segment even when another slot frees first. An image of 20 segments then keeps its bank in the engines that hold its queued segments for up to one more segment time, and the next image's table load for those engines waits behind it. At 607d89e a segment went only to a free slot, so each image's segments spread evenly and its banks freed together. Design review row 58 lists the case.

Larger images gain from pre-assignment: the all-zero short-segment images and the sparse 24-group images in 256-token segments reach 342.6 to 351.8 M at 5f54bf6 (`runs/rate-overlap-5f54bf6.md`). That record did not finish the other full-length rate runs, so whether they lose anything is not known here.

## Not checked

- Only seed 7, and only this image family of small images. No change of the pick was tried.
- The main branch had not taken the integration yet when these runs were made, so they name 40a7739. Main's 0c2d9cd has the same `rtl/`, `sim/` and `model/` (`git diff 40a7739 0c2d9cd -- rtl sim model` is empty), so the figures stand for it; it was not run itself.
