# Release runs of a42a727 (release 1.0)

`make release` (`flow/release.sh`) from a clean clone of a42a727, with `build/` linked to an empty folder:

```
git clone /work/main release/src
ln -s ../build release/src/build
cd release/src && make release
```

It ran CI first (1,759 s), then place and route of four seeds, the rate cases and full-length rate runs, coverage, the four-state run, the netlist smoke test and the link models side by side. The placement picture is `runs/release-a42a727.png` (committed seed 1).

## Summary

| Step | Result | Seconds |
|---|---|---|
| ci | pass: lint clean, 376 Python tests, 10 of 10 short top-level tests, 68 of 68 first-cycle tests, synthesis with the pin check against the frozen pinout, pack, 6 of 6 planted faults caught | 1,759 |
| pnr-seeds | FAIL: no seed closes every clock (table below); crossings, skew and bitstream pass, the region check fails | 2,066 |
| sim-full | FAIL: seven of eight rate runs pass; `rate_dense` was ended early (exit 143), see below | 3,808 |
| coverage | pass: 97.3% of RTL lines (4,098 of 4,213 Verilator line points), target 90% | 886 |
| sim-icarus | pass: 332,596 checks, 0 with an unknown control output | 654 |
| sim-netlist | pass: the smoke test on the netlist that CI synthesized from a42a727, 5 segments and 3,103 tokens matched (34 s of simulation after a 49-minute C++ build) | 3,161 |
| model | pass: messages 14,210,633 states in 139 s, pipeline 469,036 states in 166 s, no error; all 11 flawed variants fail as required | 472 |

## Synthesis

| Resource | Used | Device | Share |
|---|---|---|---|
| LUT4 | 31,181 | 83,640 | 37.3% |
| carry LUT4 | 8,504 | 83,640 | 10.2% |
| distributed RAM LUT4 | 3,648 | 83,640 | 4.4% |
| all LUT4 sites | 43,333 | 83,640 | 51.8% |
| FF | 29,849 | 83,640 | 35.7% |
| DP16KD | 129 | 208 | 62.0% |
| MULT18X18D | 8 | 156 | 5.1% |

Yosys warns 16 times about missing asynchronous load values, all for block-local temporaries (`level`, `terms`, `fits`, `ready`) of two blocks of `output_rings`, four engines.

## Place and route

`make pnr-seeds`, static placer with the `link-reset` region, router2, one core a seed, committed seed 1. Achieved MHz:

| Seed | Bridge (100) | Engine (90) | SDRAM (100) | Link (150) | Shortest routed path |
|---|---|---|---|---|---|
| 1 (committed) | 114.14 | **78.76** | 107.82 | **142.73** | 0.413 ns (engine) |
| 2 | 113.99 | **79.44** | **96.99** | **116.63** | 0.413 ns (engine) |
| 3 | **96.09** | **83.75** | 117.55 | **122.12** | 0.413 ns (engine) |
| 4 | 113.35 | **86.76** | 113.82 | **126.60** | 0.413 ns (engine) |

nextpnr reported no hold violation on any seed. The 300 MHz edge clock has no register-to-register path in its analysis.

```
timing_report: FAIL the committed seed 1 does not close
timing_report: FAIL none of the other seeds closes
```

Worst paths:

| Seed | Clock | Path | Logic, routing |
|---|---|---|---|
| 1 | engine | parser `data_offset` to parser `length_ok` | 2.11, 10.59 ns |
| 1 | link | ring `flush.read_clear` of engine 2 to its `read_pointer` clock enable | 1.29, 5.71 ns |
| 2 | engine | SDRAM request FIFO `write_pointer` to control `port_owner` | 2.03, 10.55 ns |
| 2 | link | sender `a_kind` to framer `abort_any` | 1.12, 7.46 ns |
| 3 | engine | SDRAM request FIFO `read_pointer_seen` into control | 2.03, 9.91 ns |
| 3 | link | link reset flop to the link logic | 0.57, 7.61 ns |
| 4 | engine | slot reader `by1` of engine 2, slot 5 | 2.34, 9.19 ns |
| 4 | link | ring `flush.read_clear` of engine 2 to its read pointer | 1.29, 6.60 ns |

Against 96b6b5d (`runs/pnr-96b6b5d.md`: link 94.9 to 112.5 MHz) the registered ring-to-framer interface took the link clock to 116.6 to 142.7 MHz, and no framer-to-ring choice path is left among the worst. The engine clock fell from 72.0 to 89.0 MHz to 78.8 to 86.8 MHz. Its worst paths are now within and between control-side blocks and the SDRAM unit's request FIFO, each with about 10 ns of routing, because the engine-domain units outside the link region have no region and spread over the die.

Checks on the committed seed: `check_crossings: 1282 crossing endpoints in 275 groups, 0 problems`; `check_skew: spread 0.0 ps over 16 pairs, window 300 ps` (nextpnr's zero-delay edge-clock model); the bitstream packs; `floorplan: FAIL 10 cells of link lie outside their region`. Seed 4's result gives the same crossing and skew figures and 11 cells outside the region (`make pnr SEED=4` in the same tree after the release run).

## Rate runs

`make cases` then `make sim-full`, Verilator, seed 7, three runs at a time. Every token of every run matched the model.

| Case | Output, million tokens/s | Target | Slowest codestream in, MB/s | Wall time |
|---|---|---|---|---|
| rate_even | 355.3 | 340 | - | 632 s |
| rate_skewed | 353.2 | 340 | 231.3 | 131 s |
| rate_lz77 | 352.8 | 340 | - | 343 s |
| rate_sparse (added after the RTL) | 345.3 | 340 | 164.1 | 71 s |
| rate_mixed (added after the RTL) | 352.2 | 340 | 225.0 | 112 s |
| rate_small (added after the RTL) | 344.3 | 340 | 38.2 | 92 s |
| rate_dense, re-run (three copies) | 316.5 (no output target at 4.3 bits a token) | 90 MB/s in | 165.4 | 3,369 s |
| rate_alternating | 324.8 (no output target at 4 bits a token) | 90 MB/s in | 134.8 | 3,133 s |

`rate_dense` sends its 6.8 MB codestream three times. Its first image was reported done at 56.3 ms of simulated time with 12,327,444 tokens, and no token arrived for the next 6.5 ms, because the second codestream was not yet whole in SDRAM and decoding starts only then. The gap was taken for a hang and the run was ended at 63.3 ms (`exit 143 seconds 1640`), just after tokens had resumed. The release's `sim-full` step therefore fails on a run that was ended from outside, not on a check of the design. The case was then run again alone in the same tree with the same binary:

```
sim/top/run_tests.sh build/sim/top/tb_top build/sim/full-rerun /dev/null \
    rate:+select=rate_dense:+cases=build/cases:+copies=3:+min_bytes=90
```

The re-run passed: 36,982,332 tokens in 36,864 segments matched, the second and third codestreams came in at 165.4 and 165.5 MB/s, and the output over the whole run, pauses included, was 316.5 million tokens a second. A two-copy run of the same RTL with probes (`runs/sim-top-dense-a42a727.md`) showed the pause to be the next codestream still arriving: decoding starts only on a complete codestream.

## Not run here

The out-of-context unit runs (in their own records), the unit testbenches outside CI, and a board.
