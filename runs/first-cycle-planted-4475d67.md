# First cycle after reset: planted faults on the current RTL

Commit 4475d67 (RTL of 9796469), Verilator 5.046, `make -C sim/first_cycle planted` and `planted-phases`.

## Cause and fix

Four faults of `sim/first_cycle/planted.py` searched for lines that later RTL had rewritten, so they could not be planted. Each now plants the same broken rule in the current line:

| Fault | Rule broken | Line now |
|---|---|---|
| `rings_read_in_flush` | reads go on while the ring flushes | `may_read` without `!read_busy && !busy_before[0]` |
| `rings_ready_in_flush` | `frame_ready` is not held low in a flush | `frame_ready` from the frame count alone, `ring_level` unchanged |
| `reader_flush_unseen` | a flush under an open segment does not cut it | the `cut_next` set removed |
| `control_done_ready_in_reset` | `done_ready` high in reset | mask on `scheduler_reset` (was `engine_reset`) removed |

`rings_read_in_flush` drops the whole flush gate of the read, as the original did when `read_busy` was its only term. It differs from `rings_read_late_in_flush` of `planted_phases.py`, which drops `!read_busy` alone. The cut of a run that met a flush (`run_cut`) came later and is kept.

With the lines found, `reader_active_through_reset` was missed. Since `open` and `occupied` became registers of their own, a segment held through an engine reset shows only from the second cycle after it, and the reader test followed every engine reset with a first-cycle start, which overwrote the held state. The test now ends with eight engine resets in mid-segment that no start follows, and checks that the reader shows `idle`, no bits and no `flushed` until the next start. The fault text is unchanged.

## Results

| Fault | Runs | 9796469 | a34a75f | 4475d67 |
|---|---|---|---|---|
| `fifo_write_ready` | 6 | not run | caught | caught |
| `fifo_read_valid` | 4 | not run | caught | caught |
| `fifo_read_reset_unseen` | 4 | not run | caught | caught |
| `handshake_destination_reset_unseen` | 2 | not run | caught | caught |
| `handshake_source_ready` | 3 | not run | caught | caught |
| `snapshot_reset` | 3 | not run | caught | caught |
| `rings_room_in_reset` | 2 | not run | caught | caught |
| `rings_read_in_flush` | 2 | text not found | caught | caught |
| `rings_ready_in_flush` | 2 | text not found | caught | caught |
| `rings_start_lost_in_flush` | 2 | not run | caught | caught |
| `reader_flush_unseen` | 2 | text not found | caught | caught |
| `reader_active_through_reset` | 2 | not run | missed, `reader` and `reader_fast_engine` pass | caught |
| `control_abort_request_late` | 2 | not run | caught | caught |
| `control_abort_without_ack` | 2 | not run | caught | caught |
| `control_done_ready_in_reset` | 2 | text not found | caught | caught |
| `sdram_readers_not_cancelled` | 2 | not run | caught | caught |
| `sdram_send_in_engine_abort` | 2 | not run | caught | caught |
| `sdram_no_memory_abort` | 2 | not run | caught | caught |
| `credit_idle_at_release` | 2 | not run | caught | caught |
| `credit_bad_message_taken` | 2 | not run | caught | caught |
| `level_one_stage` | 2 | not run | caught | caught |
| `host_sdram_events_through_reset` | 2 | not run | caught | caught |
| `host_control_events_through_reset` | 2 | not run | caught | caught |
| `control_acked_through_link_reset` | 2 | not run | caught | caught |
| `acked_fifo_write_ready` | 2 | not run | caught | caught |
| `control_link_reset_unmarked` | 2 | not run | missed, `control` and `control_slow_link` pass | missed, same runs |

At 9796469 the script was not run. The four texts were counted in `rtl/` and found zero times, so the script would fail on them before building.

```
caught reader_active_through_reset: 2 of 2 runs fail
FAIL control_link_reset_unmarked: some runs passed with the fault planted
FAIL  control passes but is listed as a known failure
FAIL  control_slow_link passes but is listed as a known failure
planted: 1 faults not caught: control_link_reset_unmarked
FAIL reader 2343581916: before the first start after the engine reset: bits_ready 0 last_in 0 flushed 1 idle 0
```

The reader runs on the clean RTL pass with the new resets (`reader: 30 SDRAM, 30 engine, 30 both resets, 8 engine resets without a start; ... 283 segments whole ...; 0 failures`, and likewise `reader_phase`, `reader_fast_write` and `reader_fast_engine`). `make -C sim/first_cycle planted-phases` catches 5 of 5.

## Still failing

- `control_link_reset_unmarked` (`link_touch` held low) is a known miss. The control first-cycle test hands out no segment, so a link reset touches none of its images. The top-level `retire_window` test catches it (design review, row 36).
- `sdram_send_in_engine_abort` is caught by `sdram_phase` here, but that run passed with it from 8244c7e to 75a7636 (`runs/sdram-fetch-copies-75a7636.md`). Whether it offers a complete image inside an engine abort depends on the run's timing.
