# All-zero images 8 pixels tall after slot pre-assignment (40a7739)

`runs/short-frames-607d89e.md` found that three all-zero images of 16,384 x 8 pixels (384 segments of 16 tokens, 8.47 bits a token) leave at 113.5 M tokens/s, held by the scheduler's staging refills and not by the link. We ran them again on the integrated RTL of 40a7739, which has slot pre-assignment (5f54bf6), the host and link mends and the release after the retire event. Pre-assignment changes nothing for these images: staging is empty whenever a slot frees, so no slot has a next segment to queue.

## Runs

The codestreams are those of the earlier record. The testbench is that of 40a7739, built as `make -C sim` builds it with a print-only probe added (the same one as before), and the figure of the specification comes from the testbench's own 20% to 80% window:

```
build/sim/top/tb_top +test=rate +verilator+seed+7 +drain_ns=100 +middle_rate +select=short8_p0 +cases=<cases> +list=short8_p0.list
```

| Build, image | `+middle_rate` (20% to 80%) | First to last | Probe trace, 20% to 80% |
|---|---|---|---|
| shipping, profile 0 | 111.9 M tokens/s | 100.7 | 113.5 (102.0 first to last) |
| upgrade, profile 0 | 111.9 | 100.7 | 113.5 |
| upgrade, profile 1 | 111.7 | 101.0 | 113.2 |

The testbench takes its window between tokens 3,696 and 14,752 as they arrive. The probe's figure comes from frame arrival times in a run without the two options, the method of the earlier record, and gives the same 113.5 M at 607d89e and at 40a7739. Both runs drain a frame in 50 to 150 ns at random (100 ns on average), yet they differ, 102.0 M first to last without the options and 100.7 M with them; the cause of that difference was not traced. 111.9 M tokens at 8.47 bits a token is 118 MB/s of codestream.

```
RATE short8_p0: 111.9 million tokens/s out between 3696 and 14752 tokens
TURNS short8_p0: fetch FIFO short, segment start    18431      turns  29.32%  105.6 M/s
TURNS short8_p0: empty slot, entry staged           9970       turns  15.86%   57.1 M/s
TURNS short8_p0: empty slot, entry not staged       13419      turns  21.35%   76.9 M/s
LINK short8_p0: frame built, no credit             366        cycles   1.40%
```

The receiver's frames stop for 2.3 to 3.0 us after frames 128, 160, 192, 224, 256 and 288, as at 607d89e, and the 30 refills keep the same order behind the parser's 768-byte table reads. The cause in the specification stands.

| Figure | 607d89e | 40a7739 |
|---|---|---|
| 20% to 80%, probe trace | 113.5 M tokens/s | 113.5 |
| 20% to 80%, `+middle_rate` | not in that testbench | 111.9 |
| empty slot, entry not staged | 19.9% of turns | 21.4% |
| fetch FIFO short at a segment start | 29.9% | 29.3% |

## Not checked

- Only seed 7. The main branch had not taken the integration yet when these runs were made, so they name 40a7739. Main's 0c2d9cd has the same `rtl/`, `sim/` and `model/` (`git diff 40a7739 0c2d9cd -- rtl sim model` is empty), so the figures stand for it; it was not run itself.
- The difference between the two methods (111.9 against 113.5 M) was not traced.
- No change for the staging refill was tried.
