# All-zero images 8 pixels tall at 607d89e

The specification said that an image only 8 pixels tall is held to about 139 million tokens a second by the link's credit window (`runs/link-short-frames.md`, Budgets, Link rate). We ran such images through the top-level testbench at 607d89e, and the link is not what holds them. They leave at 113.5 M tokens/s in both builds, with the sender idle and credit to spare, because the slots run out of staged segment entries after every 32 segments.

## Runs

Three copies of one codestream, back to back: 16,384 x 8 pixels, three all-zero planes, one cluster with the single symbol 0, 384 segments of 16 tokens (one a group plane, each the 4-byte state `0x00130000`), 6,504 bytes, 8.47 bits a token (6,536 bytes and 8.51 in profile 1). The codestream was written with the model's encoder by a script in `build/`, not committed:

```
image = CoefficientImage(16384, 8, 3, zero_blocks(16384, 8, 3))
data = encode(image, clusters=1, max_segment_tokens=16384, profile=profile)
# three lines "short8_p<profile> <copy> short8_p<profile>/0.bin short8_p<profile>/0.tok 6504" in short8_p<profile>.list
```

```
make -C sim /work/wt/docs/build/sim/top/tb_top
build/sim/top/tb_top +test=rate +verilator+seed+7 +select=short8_p0 +cases=build/cases_docs +list=short8_p0.list
```

The testbench's `rate` test gives the rate from the first token to the last. The rate between 20% and 80% of the tokens was taken from a trace: a copy of `tb_top.sv` in `build/` with a probe that only prints each frame the receiver takes, each assignment, staging write, refill and control reader request (hierarchical references, no RTL change), built the same way for both builds. Both builds give the same `RATE` line with and without the probe.

| Build, image | First to last token | 20% to 80% | Codestream in |
|---|---|---|---|
| shipping, profile 0 | 102.0 M tokens/s | 113.5 M | 120 MB/s |
| upgrade, profile 0 | 102.0 | 113.5 | 120 |
| upgrade, profile 1 | 102.2 | 113.3 | 120 |

## Cause

The link is idle, not short of credit. Shipping, profile 0:

```
LINK short8_p0: sending a frame                    7596       cycles  29.00%
LINK short8_p0: no frame built                     16065      cycles  61.33%
LINK short8_p0: frame built, no credit             359        cycles   1.37%
TURNS short8_p0: fetch FIFO short, segment start    18797      turns  29.90%  107.6 M/s
TURNS short8_p0: empty slot, entry staged           10537      turns  16.76%   60.3 M/s
TURNS short8_p0: empty slot, entry not staged       12513      turns  19.90%   71.7 M/s
SLOTS short8_p0: first read queued in the SDRAM unit 55.5 ns after the assignment, its first burst granted 889.4 ns later, its first word in the FIFO 120.0 ns after the grant
```

The receiver's frames stop for 2.6 to 3.05 us after frames 128, 160, 192, 224, 256 and 288 of the first image, and after frames 512 to 608 of the second. Assignments stop for 2.9 to 3.4 us just before each of these gaps. The trace shows why. An image's first 64 segment entries are staged by the parse, and the other 320 by ten refills of 32 entries. Once the slots run on 16-token segments, each refill's entries are handed out as they land, one every 78 ns (7 engine cycles), so staging is empty when the last one has gone. The scheduler requests the next refill only after the previous one has landed, and by then the parser has started its next 768-byte table read of the following image in the control reader, which keeps one request outstanding. The refill waits for that read, 4.0 us on average (3.05 to 8.5 us), which crawls through the SDRAM round robin behind the 24 slot readers' one-word first bursts (each 7 cycles, tRC). A refill then takes 3.6 us on average from its handshake to its 32nd entry, and refills of one image come every 5.6 us.

```
P refill 298240267 tag0 slot32 len384
P read   298262495 len384
P stage  298640... to 300452...   32 entries, each assigned as it lands
P read   300474159 len768         the next image's table chunk takes the control reader
P refill 304319443 tag0 slot0 len384   accepted once that chunk has drained
```

The rest of the loss is per segment: a slot waits 1.06 us from its assignment to its first fetch word, which is as long as its 16 tokens take, and the scheduler's seven cycles an assignment leave slots empty with an entry staged.

At 8.47 bits a token the 340 M target does not apply, and 113.5 M tokens is 120 MB/s of codestream, above the 90 MB/s input target. The specification now gives the link's bound (139 M) and this figure and cause separately. No change of the RTL was tried for it.

| Figure | Before (`runs/link-short-frames.md`) | 607d89e, this record |
|---|---|---|
| what holds an 8-pixel image | credit window, 16 frames a 276-cycle slot | staging refills behind the parser's table reads, and each segment's first fetch |
| rate | about 139 M tokens/s (bound, not run) | 113.5 M (20% to 80%), 102.0 M first to last |

## Not checked

- Only seed 7 was run. The images and their generator are in `build/`, not in the tree, and the lines above are all it does.
- The 20% to 80% rate comes from the probe's frame trace through a short script, not from the testbench.
- The credit window's 139 M bound itself was not measured, because these images never reach it.
