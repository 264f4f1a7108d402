# Queue bar per bank (464ab55)

At 49cb5e8 the slot choice barred the queue while either bank of the engine, ready or loading, held an image of fewer than 48 segments with segments left, whichever image the pick then took. The pick takes the older image first, so while a large image of short segments was handed out, a small image already loaded in the other bank barred the queue for the large image's segments too, and the large image ran at its rate without the queue.

464ab55 keeps the bar per bank. The choice register holds one found bit for each bank (`choice_ok`), in which a slot with a current record is allowed only when the bank does not hold a small image with segments left. The pick reads the bit of the bank it takes. A register per engine (`older_bank`) names the bank of the older image. A bank's tag only changes when its load starts and two tags in use keep their order as later images take tags, so the register is exact whenever both banks are ready, and it takes the age compare off the pick's path into the issue registers.

## New rate case

`sim/top/make_few_group_cases.py` writes `alternate_p0` and `alternate_p1`: six images back to back, alternating the all-zero 64 x 16,384 image in three planes (one cluster, 384 segments of 128 tokens, the `short128` image) with a 32 x 376 image of full blocks of values 0 and 1 in four clusters cut at 256 tokens (47 segments of 256 tokens, 0.87 to 0.89 bits a token in segment data). In `alternate_p1` the small images are coded in profile 1. Each image meets the table builder's condition alone. Both run in `sim-full` and `sim-full-upgrade` with `+drain_ns=100 +middle_rate +min_tokens=340`.

The generator also writes `twogroup1024_p0` and `twogroup1024_p1`, the 160 x 128 two-group images of `twogroup` at the encoder's 1,024-token cut (20 segments of 1,024 tokens, 0.30 to 0.33 bits a token), which miss the condition and which no target runs.

## Rates

Verilator, seed 7 (seeds 1, 2 and 3 gave the same figures on `alternate` at 49cb5e8), receiver drain 100 ns, rate from 20% to 80% of the tokens, every token matching the model. 49cb5e8 is its `rtl/` built with this testbench (`make -C sim RTL_ROOT=<export>/rtl BUILD=<dir>`), 464ab55 likewise. M tokens/s:

| Case | 49cb5e8 shipping | 464ab55 shipping | 49cb5e8 upgrade | 464ab55 upgrade |
|---|---|---|---|---|
| `alternate_p0` / `alternate_p1` | 337.7 (fails) | 348.9 | 338.4 (fails) | 349.3 |
| `twogroup1024_p0` / `_p1` | 297.7 | 297.7 | 294.8 | 294.8 |
| `twogroup`, `fewgroup`, `narrow256`, `wide3` | 348.5, 340.9, 354.7, 358.7 (release 0823dc6) | 348.5, 340.9, 354.7, 358.7 | 354.2, 340.8, 354.9 | 354.2, 340.8, 354.9 |
| `short80`, `short128`, `short256` | 343.7, 349.2, 351.4 | 343.7, 349.2, 351.4 | profile 1: 342.6, 349.2, 351.8 | 342.6, 349.2, 351.8 |
| sparse 256-token segments | 349.6 | 349.6 | 350.3 | 350.3 |

```
RATE alternate_p0: 337.7 million tokens/s out between 36732 and 146844 tokens      49cb5e8
ERROR tb_top: output rate 337.7 M tokens/s below 340.0
RATE alternate_p0: 348.9 million tokens/s out between 36724 and 146852 tokens      464ab55
RATE twogroup1024_p0: 297.7 million tokens/s out between                           both
```

The two-group images at the 1,024-token cut give 20 segments to 24 slots, are never queued, and take the same rate before and after. They miss the condition (about 68 us of segment time against 60 us of output at 340 M), so 340 M is not promised for them.

## Control testbench

`make -C sim/control test` at 464ab55 with the new checks (d8152cd): 104 of 104. Every assignment of an image of fewer than 48 segments to a slot with a current record fails a run. `queue_beside_small` (`back_to_back`, 128 segments, then `groups_35`, slow slots) counts the large image's queued assignments while the other bank holds the small image: 101 and 102 on seeds 1 and 2 at 464ab55, 0 (fail) at 49cb5e8. A copy of the RTL without the bar fails six runs on the first check. `make -C sim/control upgrade-budget` passes.

## Not checked

- The three-cycle allowance of `queue_beside_small` between the small image's load start and the pick was not tested near its edge.
- `free_usable` is still a cycle old: in the cycle a load ends another engine can queue a large image's segment while free slots exist. Not probed.
