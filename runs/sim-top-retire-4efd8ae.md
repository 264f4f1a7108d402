# Short top-level tests with retirement, counters and the long SDRAM reset

The short set gains `retire_window` and `sdram_reset_long`, a done check in the scoreboard that every test runs, and register checks in `cases`, `link_errors` and `host_protocol`. These runs are at 4efd8ae, which holds main at deda72a (control retiring on the link's acknowledgement, the segment error counter, the bounded SDRAM reset and short last frames). Verilator 5.046, seed 7, on the shared machine (load 7 to 17).

```
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -Isim/top \
    --Mdir <folder>/obj --top-module tb_top <primitives> <models> <rtl> sim/top/sim_cases.sv sim/top/tb_top.sv
SIM_JOBS=3 sim/top/run_tests.sh <folder>/tb_top <logs> sim/top/known_failures.txt smoke cases flash \
    host_protocol link_errors slots_busy resets ring_full retire_window sdram_reset_long
```

The binary was built with the command lines of `sim/Makefile`. `make sim-short` itself was not run to its end, because it now also builds the seven first-cycle testbenches, so the selftests and the first-cycle set are not part of these figures.

## Results

| Test | Wall time (s), ten tests | Wall time (s), the eight older tests alone | Result |
|---|---|---|---|
| smoke | 5 | 10 | pass |
| cases | 77 | 96 | pass |
| flash | 14 | 26 | pass |
| host_protocol | 39 | 51 | pass |
| link_errors | 23 | 33 | pass |
| slots_busy | 14 | 16 | pass |
| resets | 57 | 64 | pass |
| ring_full | 88 | 94 | pass |
| retire_window | 21 | | pass |
| sdram_reset_long | 40 | | pass |
| whole run | 139 | 169 | |

Both runs used the same binary one after the other, and the machine's load changed between them, so their difference is noise. The two new tests add 61 s to 317 s of test time (19%) but ran beside the two longest tests, so the wall time did not grow here. At 8820d87, before any of this, the eight tests took 617 s of test time and the whole `make sim-short` 479 s with its build (load about 20). `cases` and `ring_full` stay above the 90 s aimed at for a short test.

```
tb_top: 6 of 6 images opened, 5 whole at the receiver, before the link reset at 256274083
tb_top: 6 of 6 images opened, 5 whole at the receiver, before the engine reset at 453863595
tb_top: 6 of 6 images opened, 5 whole at the receiver, before the sdram reset at 649772771
tb_top: 19 segment errors, 106365 tokens sent, 177 done entries checked
tb_top: link counters against 55876 tokens, 12 frames resent, 1 retrains
link_receiver: 33241 tokens, 443 good frames, 1 dropped (0 corrupted, 0 misframed, 1 cut by a reset), 326 copies, ...
```

In `retire_window` the six window images showed state 4 with mask `4000` after the link reset and state 6 with mask `4000` after the engine and SDRAM resets, the states that the control and host notes give.

## Again at 46f3bc2

46f3bc2 holds main at c912b69, where the host port keeps `PORT_STATUS` bit 0 low until its log sweep ends and the SDRAM park holds while the pads are in reset. `retire_window` there sends its later images as soon as bit 0 is set, without the 20 us wait it had before. Same command, load 7 to 9.

| Test | smoke | cases | flash | host_protocol | link_errors | slots_busy | resets | ring_full | retire_window | sdram_reset_long | whole run |
|---|---|---|---|---|---|---|---|---|---|---|---|
| Wall time (s) | 9 | 71 | 21 | 40 | 22 | 14 | 65 | 67 | 15 | 43 | 130 |

All ten pass. With seeds 1, 2 and 3 (`tb_top +test=NAME +verilator+seed+N`), `retire_window`, `resets`, `link_errors` and `sdram_reset_long` pass as well, 12 runs of 12 to 46 s. Each `retire_window` run had five of six images whole at the receiver before each reset, and each `link_errors` run matched 12 frames resent and 1 retrain.

## Faults found on the way

- Done check in `resets`. At 7e5892c the bridge round's `groups_24` and `dense_split` were read as done with a good mask while the scoreboard had none of their segments. The same two cases are sent at every round, and the scoreboard had given their segments to the cut copies of an earlier round, which were still waiting. Cut images are now closed at the end of their round and take a segment only when no open image can, and an aborted segment goes to an image whose tokens it begins. The test then passes. No card fault was involved.
- Frame corruption. `link_errors` asks for 12 corrupted frames, and at 7e5892c the receiver dropped 3 of them. Verilator evaluates the index of `frame[w][$urandom_range(55)] ^= 1'b1` twice, so the flip copied the inverse of another bit and changed the frame about half the time (520 of 1,000 in a separate check). The bit is now drawn first, and the run shows 12 corrupted, 12 dropped and `FRAMES_RESENT` 12.
- Known failures. `link_errors` failed when the link reset cut a frame, which the link notes allow and the receiver model reported. The receiver now drops a frame cut within 1 us after the link reset rises, and counts it (one such frame in `retire_window`). `resets` failed when the read meant for the first cycle after the bridge reset had its header taken before the reset. The read is now queued once `bridge_reset` is seen high, and the first word follows the reset by 4 bridge cycles. Both leave the known-failure list.
- 1 ms SDRAM reset. On 8820d87, before the controller parked the part in its reset, the round failed with `bank 0 row open for over 100000000` from the testbench's watch and `tRAS maximum exceeded` from the model. It passes at 4efd8ae with a row open when the reset came.

## Planted faults

Each run uses the 4efd8ae binary and must fail.

| Run | First failure |
|---|---|
| `smoke +fault=unreceived` | `single_symbol/0: log shows done with mask 0000 while 1 of 2 segments are not whole at the receiver` |
| `cases +select=end_state,basic +fault=segment_errors` | `SEGMENT_ERRORS reads 2, expected 3` |
| `cases +select=end_state,basic +fault=register` | `TOKENS_SENT reads 4797, expected 4798` |
| `retire_window +fault=no_hold` | `value_extremes/0 in the window of the link reset: log state 4 with its acknowledgements held` |
| `retire_window +fault=no_reset` | `value_extremes/0 in the window of the link reset: log state 4 mask 0000, aborted expected` |
| `sdram_reset_long +fault=idle_reset` | `no SDRAM row was open when the 1 ms reset came` |

The first five also failed the same way on the first build of these tests (8820d87 with the new testbench), and the last on a build at d8b742b. The `unreceived` run also ends on the watchdog, because the lost segment never comes.

## Not run or not checked

- Seeds other than 7 were run only for the four reset and link tests at 46f3bc2, and only seeds 1 to 3.
- `make sim-short` with the selftests and the first-cycle set, coverage, the netlist smoke test and the rate runs were not run.
- `REPLIES_DROPPED`, `PROTECTED_REFUSED` outside `host_protocol`, and `VERSION` are checked only against values the testbench can know (0, 1 and bits 23:16). `FREE_SPACE` is checked only with the ring empty.
- `retire_window` holds acknowledgements by repeating the receiver's last message. It does not cover an image whose last beat is already in the acknowledged-segment FIFO when a link reset flushes it, nor the reuse of a link image number with the link held, which the control notes list as a weakness.
