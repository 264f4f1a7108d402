# Short last frames and the ring choice

A last frame of a segment used to go out with all 30 payload words, so a sparse plane whose segments end just past a multiple of 84 tokens spent most of its last frame on zeros. Last and abort frames now carry only their `ceil(20 n / 56)` payload words, and the receiver takes the length from the header's token count. We measured the rate in the ring testbench with every slot sending 256- and 168-token segments back to back.

```
make -C sim/link_rings test
build/link/rings/Vtb_link_rings +seed=16 +bubbles=0 +pause=1 +fixed=256 +other=168 +segments=8 +engine_period=5.01
```

The engines run at 200 MHz in these runs (`+engine_period=5.01`), so the link sets the pace. The `sparse-*` runs of `run_tests.sh` use 16 segments a slot.

## Cause of the first shortfall

With short frames alone and the ring choice in plain round-robin from the ring after the last one served, the mixed run carried 334.8 million tokens a second, below the 340 million target. The line was idle in 2,545 of 18,237 cycles and the framer waited for a free replay slot in 2,042 of them, with no cycle waiting for receiver credit. The replay window limited the rate, not the line.

```
rate: 2.232 tokens a link cycle over 18237 cycles, line busy 87.4%; resent 0, retrains 0
tokens a frame word 2.554 (15936 words in accepted frames), 334.8 million tokens a second at 150 MHz
sender free with nothing to send 2545 cycles, waiting for credit 0; framer without a slot 2042, without a ring 220
```

A trace of publications and acknowledgements showed the cause. The 24 slots run in step, so every ring reaches its segment's end at about the same time, and the framer built runs of up to 16 last frames of 4 tokens. Acknowledgements come every 138 cycles, and a frame released by one acknowledgement is acknowledged by the second message after it, so a slot is held for about 276 cycles. Sixteen 4-token frames then carry 64 tokens in that time.

## Fix

The round-robin now starts from the ring served last, so that ring keeps its turn while it is ready. A ring's frames go out in a row and its last frame falls between full frames of its own segments. Keeping the turn only for one build after a last frame was tried first and gave less.

| Run | Whole last frames (144ad5b) | Short frames, round-robin | Turn kept after a last frame | Turn kept while ready (17e4184) |
|---|---|---|---|---|
| 256 and 168 in turn, 8 a slot | not run | 334.8 | 353.6 | not run |
| 256 and 168 in turn, 16 a slot | not run | not run | 355.2 | 364.1 |
| 256 only, 16 a slot | 300.2 | 346.1 (8 a slot) | 360.6 | 368.5 |
| 168 only, 16 a slot | 262.8 | 321.1 (8 a slot) | 345.0 | 359.3 |
| 256 and 168 in turn, engines near 90 MHz, 16 a slot | not run | 334.8 (8 a slot) | 355.1 | 353.7 |

Figures are million tokens a second at 150 MHz, from the first frame to the last. The last column comes from `run_tests.sh` (seeds 16 to 19), the others from single runs with seed 16, except the old design at seed 17. With fixed segment lengths the seed changes only the segment identities, and seed 16 gave the same 256-only and 168-only rates as the script's seeds. The old design was measured from an export of 144ad5b with its own testbench, which has no mixed setting. The line limit for these segments is 384 (256 tokens in 100 words) and 382 (168 tokens in 66 words) million. With the engines near 90 MHz the engines set the pace at about 354 million, because each segment costs a start and an end turn.

The timing work that followed changed the pipeline by a few cycles. At c316528 the same runs give 364.1, 368.4, 357.6 and 353.7 million (`make -C sim/link_rings test`).

The remaining 4% to 7% below the line limit is the replay window. The framer still waits for a free slot in about 600 of 33,500 cycles of the mixed run.

## Not checked

- The bit-for-bit frame check against the Python model fails in both testbenches, because the model still sends 30 payload words in every frame.
- The top-level testbench was not run. Its receiver model still expects 32-word frames.
- The credit and replay windows were measured only with the testbench receiver's message timing (one message every 138 cycles, acknowledgement sampled at the message start, no processing delay). A receiver that takes 0.2 us to check and store a frame holds each slot about 30 cycles longer.
