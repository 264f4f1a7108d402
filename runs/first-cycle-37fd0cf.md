# First cycle after reset, unit level

Commit 37fd0cf, `make -C sim first-cycle` from an empty `build/sim/first_cycle` (Verilator 5.046, seven builds three at a time, runs three at a time). It took 130 s on the shared machine at a load of 24. Then `make -C sim/first_cycle planted` on the same tree.

## Result

67 of 68 runs pass. `host_prompt_start` fails and is listed in `sim/first_cycle/known_failures.txt`:

```
FAIL host_prompt_start 23845000: image 3 started once PORT_STATUS showed the SDRAM side ready: log state 5, expected 1 (entry 00050003)
```

| Test | Runs | Figures from the run logs |
|---|---|---|
| `dc_fifo` 34 x 512, image data | 5 | 120 resets each; 5,204 to 13,111 words, longest flush 80.0 to 160.0 ns against the bound of 14 write and 10 read periods |
| `dc_fifo` 64 x 16, requests and complete images | 8 | 4,872 to 7,088 words, longest flush 81.4 to 150.0 ns |
| `dc_fifo` 36 x 512, fetch words and both event FIFOs | 8 | 5,440 to 13,984 words, longest flush 85.8 to 160.0 ns |
| `dc_fifo` 4 x 16, acknowledged segments | 4 | 5,989 to 6,957 words, longest flush 66.0 to 122.2 ns |
| `handshake` 25, image release | 4 | 916 to 1,105 words, 38 to 61 lost to destination resets, 9 to 26 taken in the first source cycle |
| `counter_snapshot`, 1 and 3 counters | 7 | 83 to 357 snapshots, 9 to 20 taken in the first source cycle after a release |
| `sync_bit` levels | 4 | 200 destination resets each |
| `output_rings` | 5 | 880 to 2,624 segments whole, 425 to 1,141 cut, 35 to 41 starts in the first engine cycle after a release, 41 reads in the first link cycle |
| `slot_reader` | 4 | 264 to 277 segments whole, 90 of 90 first-cycle starts held off as flushed |
| `control_unit` | 6 | 161 to 173 images, 45 offered in the first cycle the SDRAM side may send, 15 aborted events, 15 images retired with bit 14 after link resets |
| `sdram_unit` | 4 | 228 to 239 images stored, read back and released across 30 resets, 7 complete images waiting at the port at an engine reset, no SDRAM model error |
| `link_credit_receiver` | 3 | 380 to 404 required messages, every one decoded once, none with a bad CRC-8 |
| `host_unit` | 6 | 30 images each through 30 resets; `host_prompt_start` fails |

The slowest run was `reader_fast_write` at 8.6 s; the runs took 89 s of processor time in all.

## The known failure

After the SDRAM side is lost, `host_registers` sweeps the 256 log entries and marks the open ones aborted. `memory_ok`, which lets image starts through, is `memory_ready && !sweep_active`, but `PORT_STATUS` bit 0 and `FREE_SPACE` bit 30 come from `memory_ready` alone. A traced copy of the test (the same RTL, with prints of `memory_ready_seen` and `sweep_active`) showed the SDRAM side lost at 10.905 us and ready again at 11.495 us, and the sweep ending at 21.885 us, so an image started at 12.345 us on the strength of bit 0 was refused. A sweep step takes about four bridge cycles, so the sweep lasts about 1,024 cycles (10 us) whatever the length of the loss. The other host runs wait 12 us after the SDRAM side returns before the next image.

## Faults found on the way in the testbenches

- The control test first drove `release_ready` from a blocking assignment at the clock edge, and the status event word changed under the unit at that edge; events then named image 0. Every input of the unit tests now changes through nonblocking assignments only.
- The credit test first flipped its CRC bit with a random index inside a compound assignment (`data[22 + $urandom_range(7)] ^= 1'b1`). Under Verilator some of those messages still carried a good CRC-8 and were decoded. The index is now drawn first.
- The rings test first let its loop model put out a start and its end in consecutive cycles, which the loop never does, and the rings wrote the end first. The model now keeps a slot's items a whole turn apart (see the verification notes).

## Planted faults

`make -C sim/first_cycle planted` took 511 s. Each fault is one text replacement in a copy of `rtl/`, listed in `sim/first_cycle/planted.py` with the runs that must fail:

```
caught fifo_write_ready: 6 of 6 runs fail
caught fifo_read_valid: 4 of 4 runs fail
caught handshake_source_ready: 3 of 3 runs fail
caught snapshot_reset: 3 of 3 runs fail
caught rings_room_in_reset: 2 of 2 runs fail
caught rings_read_in_flush: 2 of 2 runs fail
caught rings_ready_in_flush: 2 of 2 runs fail
caught rings_start_lost_in_flush: 2 of 2 runs fail
caught reader_flush_unseen: 2 of 2 runs fail
caught reader_active_through_reset: 2 of 2 runs fail
caught control_abort_request_late: 2 of 2 runs fail
caught control_abort_without_ack: 2 of 2 runs fail
caught control_done_ready_in_reset: 2 of 2 runs fail
caught sdram_readers_not_cancelled: 2 of 2 runs fail
caught sdram_send_in_engine_abort: 2 of 2 runs fail
caught sdram_no_memory_abort: 2 of 2 runs fail
caught credit_idle_at_release: 2 of 2 runs fail
caught credit_bad_message_taken: 2 of 2 runs fail
caught level_one_stage: 2 of 2 runs fail
caught host_sdram_events_through_reset: 2 of 2 runs fail
caught host_control_events_through_reset: 2 of 2 runs fail
caught control_acked_through_link_reset: 2 of 2 runs fail
caught acked_fifo_write_ready: 2 of 2 runs fail
caught control_link_reset_unmarked: 2 of 2 runs fail
planted: every fault caught
```

Before this run two faults were replaced because no port can show them: the SDRAM unit's own `!cancel` on the fetch words (the controller cancels the same words twice over) and control's wait for the engine abort acknowledge to fall (control has no request to send in that window). Four faults passed at first and led to more stimulus: ring reads while flushing, full rings at a flush, credit messages with a bad CRC-8, and a complete image held at the SDRAM unit's port at an engine reset.

## Not run

The first-cycle tests do not run against the synthesized netlist or in Icarus. `link_core`'s side of the acknowledged-segment stream and the counting of beats toward retirement are not covered here.

## Counts printed by the runs

The verification notes quoted these counts that the runs print, without naming the commit: `rings` cut 439 segments and delivered 907 whole, with 37 starts offered in the first engine cycle after a release; `sdram` stored, read back and released 228 images across 30 resets, with 7 complete images waiting at the port when an engine reset came; `control` retired the 15 images that were open at its 15 link resets with bit 14.
