# Verification history

These figures and messages stood in the verification notes up to 7b49cdf and were moved here when the notes were trimmed to the rules. Each section names the commit and command of its run where the notes gave them. No run was made for this record.

## Top-level status before the release run

- Short tests with seed 7, and the reset and link tests with seeds 1 to 3: the short top-level run record of the retire window (`runs/sim-top-retire-4efd8ae.md`, at 46f3bc2 in the notes), built with the command lines of `make sim-short` but without the model self-tests or the first-cycle set.
- Rate runs, the four-state run and the netlist smoke test: `runs/sim-top-d1c8a56.md`.
- Line coverage was 96.2% at c02ab28 (3,629 of 3,772 Verilator points in `rtl/`, `make coverage`). That run had no record of its own, and the figure was superseded by the release run's 97.3% (`runs/release-a42a727.md`).

## Rate watchdog

The limit of 10 ms with neither bytes in nor tokens out was set from these waits:

| Run | Commit | Longest wait | Note |
|---|---|---|---|
| `rate_dense`, release run | a42a727 | 6.5 ms without tokens | the next codestream came in at 337 MB/s all through it (`runs/sim-top-dense-a42a727.md`) |
| same run, complete codestream to first token | a42a727 | 0.5 ms | a twentieth of the limit |
| `tb_top +test=rate`, `rate_dense +copies=2` | b291445 | 0.553 ms, neither count moving | pass, 165.4 MB/s in, 325.9 million tokens/s out (`runs/flash-boot-334582b.md`) |
| `tb_top +test=rate`, `rate_even` | b291445 | 0.384 ms, neither count moving | pass, 355.3 million tokens/s |

## Rate cases added after the RTL

In the release run of a42a727 (`make release`, `runs/release-a42a727.md`) they ran at full length at 345.3 (`rate_sparse`), 352.2 (`rate_mixed`) and 344.3 (`rate_small`) million tokens a second, every token matching the model. Their link load under the current frame rule is in `runs/rate-cases-f786a56.md` (`python3 -m model case-load`).

## Format tests seen to fail

Commit not recorded in the notes; `python3 -m pytest -q model/tests` on a copy of the tree with one fault each.

- Copies of the model: a nonzero-count bucket of `(x - 8) >> 2` fails 27 tests, an LZ77 window of 1,025 fails one, and a nonzero-count limit of 64 fails one.
- `test_profile1.py`: each check failed on one of 41 clusters accepted, one distance context, no one-neighbor contexts in the decoder or the encoder, profile 1 accepted by the shipping decoder, `158 P + 1` contexts, an unclamped one-neighbor bucket, a changed token, a failing follower, a swapped codestream, and an upgrade case in `cases.list`.

## Top-level checks seen to fail

Messages of `build/sim/top/tb_top +test=NAME` with the switches of the verification notes (Checks seen to fail). The commit of each run was not recorded, except for the stall run (`runs/flash-boot-334582b.md`).

| Run | Message |
|---|---|
| `smoke +plant` | `basic/0 segment 0: token 0 is 00000, expected 00001` |
| `smoke +fault=unreceived` | `single_symbol/0: log shows done with mask 0000 while 1 of 2 segments are not whole at the receiver` |
| `cases +select=end_state,basic +fault=segment_errors` | `SEGMENT_ERRORS reads 2, expected 3` |
| `cases +select=end_state,basic +fault=register` | `TOKENS_SENT reads 4797, expected 4798` |
| `retire_window +fault=no_hold` | `value_extremes/0 in the window of the link reset: log state 4 with its acknowledgements held` |
| `retire_window +fault=no_reset` | `value_extremes/0 in the window of the link reset: log state 4 mask 0000, aborted expected` |
| `sdram_reset_long +fault=idle_reset` | `no SDRAM row was open when the 1 ms reset came` |
| `rate +select=rate_even +cases=build/cases +stall=10` | after 1,380,857 tokens, with the host's last word in by 5.8 ms: `neither bytes in nor tokens out for 10.0 ms with work pending: the card hangs at 20000614400` (ps), 1,464 of 8,192 segments arrived, 245 s of wall time |

## First-cycle planted faults

`make -C sim/first_cycle planted`. The first run is in `runs/first-cycle-37fd0cf.md` and the two far-reset faults in `runs/first-cycle-bc7ef25.md`. The first failure that each fault gave:

| Fault | First failure |
|---|---|
| FIFO `write_ready` ignores the flush | `write_ready high while write_flushing` |
| FIFO write side does not take the read reset | `write_ready high in read reset` |
| FIFO `read_valid` ignores the flush | `read_valid high while read_flushing` |
| handshake `source_ready` ignores the source reset | `source_ready high in source reset`, snapshot taken in reset |
| handshake source does not take the destination reset | `source_ready high 1 source edges into a destination reset` |
| snapshot kept through a destination reset | `snapshot not clear in destination reset` |
| `ring_room` high in engine reset | `ring_room 111111 in engine reset` |
| ring reads taken while flushing | tokens entry outside a segment |
| `frame_ready` not masked while flushing | `frame_ready 011111 while flushing` |
| start mark dropped during a flush | tokens entry outside a segment |
| slot reader misses a flush under an open segment | wrong bits after the flush |
| slot reader keeps its segment through reset | `idle` low in engine reset |
| control's abort request set on the clock, not at once | `engine_abort_request low in engine reset` |
| control drops its abort request before the acknowledge | `engine_abort_request fell before the acknowledge was seen` |
| `done_ready` not forced low in reset | `done_ready 0010 in engine reset` |
| readers not cancelled by the engine abort | fetch word three cycles after the engine abort was seen |
| complete images sent during the engine abort | a stored image never released |
| no memory abort request from an SDRAM reset | `memory_request 0` in SDRAM reset |
| credit receiver counts the line idle at release | a message after the release never decoded |
| credit message taken with a bad CRC-8 | `message with a bad CRC-8 decoded` |
| one-stage level synchronizer | output differs from the input two edges earlier |
| host's SDRAM event FIFO not reset by the SDRAM reset | `sdram_event_ready high in SDRAM reset` |
| host's control event FIFO not reset by the engine reset | `control_event_ready high in engine reset` |
| acknowledged-segment FIFO not reset by the link reset | `acked_ready high in link reset` |
| FIFO `write_ready` ignores the flush, at 4 x 16 | `write_ready high while write_flushing` |
| control's link-reset mark dropped | `image listed at a link reset retired without bit 14` |

## Superseded finding

The notes said that a `dc_fifo` takes words for up to four write cycles after a read-side reset asserts. That was the behaviour before bc7ef25, which carries the far reset into the write side (`runs/first-cycle-bc7ef25.md`), and the notes now keep only the read side's window.
