# Dense rate run at a42a727: the pause after the first codestream

In the full-length run of `rate_dense` three times over at a42a727, the receiver took 12,327,444 tokens by 56.3 ms, the first image was reported done, and then no token came until 62.5 ms. That run ended on a SIGTERM (`exit 143 seconds 1640`) at 63.3 ms, with tokens of the second image already arriving again, so it has no verdict. It is not a hang. The second codestream was still being written to the SDRAM, and control takes only complete images from the ring.

We reran the case twice over with the same seed, on a binary built from the command line of `sim/Makefile`. Probe lines were added to a copy of `sim/top/tb_top.sv` kept outside the repository. They print the host's words, the SDRAM model's read and write counts every 100 us, and every complete-image and release handshake of `sdram_ring`. Verilator 5.046, shared machine.

```
verilator ... --top-module tb_top <primitives> <models> <rtl> sim/top/sim_cases.sv <copy of tb_top.sv with probes>
tb_top +test=rate +select=rate_dense +cases=build/cases +copies=2 +min_bytes=90 +verilator+seed+7
```

## Cause

While the first image decodes, the engines read about 195 MB/s of segment data from the SDRAM, so the host's words of the second codestream are written at about 140 MB/s. The first image ends before the second codestream is whole, and its last 1.9 MB are written at the full host rate after the first image ends. The ring hands the second image to control at 61.75 ms, and its first token reaches the receiver about 0.5 ms later, after the header, table and first assignments.

```
probe: 20541482701 ring complete image 0000d01360000000, host words 1712030
probe: 56211240900 ring release base 0
probe: 61753921523 ring complete image 0001d013606809b0, host words 3422458
tb_top: 62200000000, 12327444 tokens received, 1 of 2 images done
tb_top: 62300000000, 12328116 tokens received, 1 of 2 images done
```

| Interval | Host words in | SDRAM reads | SDRAM writes |
|---|---|---|---|
| first codestream arriving, no decode (to 20.5 ms) | 350 MB/s | 0 | 87 M words/s |
| first image decoding (21.4 to 56.2 ms) | 140 MB/s | 49 M words/s | 35 M words/s |
| between images (56.3 to 61.7 ms) | 337 MB/s | 0 | 84 M words/s |

The second codestream's 6,818,224 bytes took from 20.54 ms to 61.75 ms, which is 165.5 MB/s, the figure the input check measures and above its 90 MB/s. The same 165.4 and 165.5 MB/s were measured at d1c8a56. Its output rate there, 316.5 million tokens a second over 36,982,332 tokens, spans 116.9 ms, which is three 35 ms images and two pauses of about 6 ms. The pause was therefore already present at d1c8a56, and none of the changes since then added it.

## Fix

No RTL change is needed. The full dense run must be given its whole length, which was 3,503 s of wall time at d1c8a56 on a lighter load. A watchdog on tokens alone would stop it, but the testbench's watchdog also counts host words, so it does not fire in this pause.

## Result

The two-copy run passes in 2,211 s of wall time (97 ms simulated). All 24,654,888 tokens of 24,576 segments match, the second codestream came in at 165.4 MB/s against the 90 MB/s target, and the output rate is 325.9 million tokens a second, pause included.

## Not checked

The rerun used two copies, not the three of `make sim-full`, so the third codestream and the three-copy rates were not seen. `make -C sim/control test` and `make lint` were not run, because no RTL changed.
