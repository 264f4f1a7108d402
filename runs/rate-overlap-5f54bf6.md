# Slot pre-assignment: short segments at 340 M tokens/s (5f54bf6)

The short-segment images lost rate to a fixed idle time of about 70 cycles a slot and segment, most of it the wait for the segment's first fetch word, because the read moved with the assignment and the assignment came only after the slot's previous segment had ended (`runs/rate-loss-c6a172f.md`). The mend lets a slot take its next assignment and read while it still decodes, so the read is queued behind the current one and its words are in the slot's fetch FIFO when the current segment ends.

## Design

- The scheduler keeps a current and a next record per slot (`slot_held`, `slot_tag`, `slot_bank` and `slot_queued`, `queued_tag`, `queued_bank`). An issue fills the current record if the slot has none after a simultaneous end, the next record otherwise, and an end moves the next record up. The pick reads a per-engine choice register formed a cycle ahead: the lowest free slot, or else the lowest slot with no next record while no engine has a free slot and a usable bank. The pick moves to another engine after every issue, so the one-cycle-old choice is never older than that engine's last issue. `bank_active` grows from 3 to 4 bits, because one engine's slots can now hold 12 segments of one bank.
- The engine adds one next register per slot between the two-entry slice and the loop. The slice's held entry moves to its slot's next register when that is empty, and an offer register, loaded from the loop's `free` register and the next registers, gives the loop the next entry of the lowest free slot. `free` falls only at an accept of its own slot or at its reader's start, and the offered slot is left out of the next choice, so the offer always finds its slot free. An assignment to a busy slot no longer holds back other slots, and a third entry for one slot waits in the slice as before.
- An SDRAM-domain reset cancels a queued read. An entry that sees its reader's FIFO flush while it waits is marked cut, and the reader starts it with the new `start_cut` input, so the segment ends aborted at its initial turn. Without it the slot waits for ever, which `engine_tb` run 11 shows at 607d89e (time-out with 8 of 609 segments done).
- `sdram_readers` is unchanged. Its queue of two requests per reader holds the current and the next read, and the next read's words follow the current segment's last word into the FIFO. A third request for one reader waits at the head of the request FIFO, which only happens after a segment ends early on an error while its own words are still being fetched and discarded.
- The loop is unchanged, so the hand-over costs the end turn, one or two idle turns (the done beat waits up to three cycles for `done_ready`, and the offer adds one) and the initial turn.

## Results

Rate test, seed 7, the short-segment images from `sim/top/make_short_segment_cases.py` (three copies each), the receiver draining each frame 100 ns after it lands and the rate taken between 20% and 80% of the tokens, with the testbench of 28693bc and the RTL of 5f54bf6:

```
sim/top/run_tests.sh build/measure-sim/top/tb_top <logs> /dev/null \
    rate:+select=short80_p0:+cases=build/short:+list=short80_p0.list:+drain_ns=100:+middle_rate:+min_tokens=340
```

The sparse images are the `rate` runs of `sim-full` (`make_sparse_upgrade.py --segment-tokens 256`, whole run).

| Image, M tokens/s | shipping 607d89e | shipping 5f54bf6 | upgrade 607d89e | upgrade 5f54bf6 |
|---|---|---|---|---|
| 40 x 16,384, 80-token segments | 317.1 | 343.7 | p0 317.1, p1 317.4 | p0 343.7, p1 342.6 |
| 64 x 16,384, 128-token segments | 333.1 | 349.2 | p1 333.1 | p1 349.2 |
| 136 x 16,384, 256 and 16 tokens | 335.4 | 351.4 | p1 335.5 | p1 351.8 |
| sparse 24-group, 256-token segments | `sparse_p0` 331.1 | 349.6 | `sparse_p1` 331.2 | 350.3 |

The 607d89e figures of the three all-zero images are those of 28693bc's own runs. The shipping sparse figure at 607d89e was rerun here with the testbench of 607d89e, and the upgrade one is the README's. In the upgrade build the profile-0 128- and 256-token images were not run at 5f54bf6. Every token of every run matched the model.

Lost turns by cause, shipping build, M tokens/s over the whole run (the testbench's TURNS lines, which count from the first token to the last), 607d89e / 5f54bf6:

| Cause | 80 tokens | 128 tokens | 256 and 16 | sparse 256 |
|---|---|---|---|---|
| tokens | 303.7 / 328.1 | 327.1 / 343.3 | 319.7 / 324.6 | 330.0 / 348.4 |
| fetch FIFO short, segment start | 28.5 / 10.0 | 16.8 / 2.3 | 17.7 / 9.1 | 16.7 / 1.5 |
| empty slot, entry staged | 13.4 / 7.8 | 8.4 / 5.0 | 7.6 / 3.8 | 6.4 / 2.8 |
| empty slot, entry not staged | 4.0 / 2.8 | 0 / 0.1 | 0 / 0 | 0 / 0 |
| segment start or end | 7.6 / 8.2 | 5.1 / 5.4 | 4.7 / 4.8 | 4.0 / 4.2 |
| empty slot, no image (tail) | 2.8 / 3.1 | 2.5 / 3.9 | 10.2 / 17.7 | 2.7 / 3.1 |

```
RATE short80_p0: 343.7 million tokens/s out between 18480 and 73760 tokens
RATE short128_p0: 349.2 million tokens/s out between 29512 and 118000 tokens
RATE short256_p0: 351.4 million tokens/s out between 20956 and 83560 tokens
RATE sparse_p0: 349.6 million tokens/s out, slowest codestream after the first 173.6 MB/s in
TURNS short80_p0: fetch FIFO short, segment start    2812       turns   2.78%   10.0 M/s
```

A trace of one slot in the middle of the 80-token run shows the steady state: the next assignment's beat 13 to 15 cycles after the slot's done beat, its first word 40 to 70 cycles after that, the loop's accept two cycles after the done beat and every initial turn ready, a period of 504 cycles (84 turns) for 80 tokens. The short initial turns left over the whole run (10.0 M tokens/s on the 80-token image) were not split by time, so whether they lie at the first assignments and the image changes, outside the 20% to 80% window, is not shown. The `SLOTS` averages of the testbench time the assignment beat at the engine port, which now comes a segment ahead of the slot's start, so they no longer measure the hand-over.

## Timing out of context

Control unit alone, engine clock at 120 MHz, SDRAM at 133.33 and link at 200 (`UPGRADE=<0|1> SEED=<n> sh sim/control/ooc_timing.sh build/control-ooc-5f54bf6-u<0|1>-s<n>`), post-route MHz, ace8917 from `runs/control-ooc-ace8917.md`:

| Build | Seed | engine ace8917 / 5f54bf6 | SDRAM ace8917 / 5f54bf6 | link ace8917 / 5f54bf6 |
|---|---|---|---|---|
| shipping | 1 | 129.43 / 128.12 | 211.46 / 206.74 | 224.92 / **195.73** |
| shipping | 2 | **119.47** / 122.88 | 196.39 / 159.62 | 221.43 / 226.14 |
| shipping | 3 | 123.76 / 126.79 | 204.33 / 196.66 | 222.97 / **199.52** |
| upgrade | 1 | 122.84 / 128.34 | 160.44 / 180.70 | 208.12 / 218.63 |
| upgrade | 2 | 125.88 / 124.77 | 208.42 / 161.29 | 236.91 / 206.95 |
| upgrade | 3 | 123.49 / 123.90 | 201.61 / 180.51 | 238.15 / 224.77 |

The engine clock keeps the third of margin on all six runs, the worst now 122.88 MHz, and shipping seed 2's `last_tag` to `pick_tag` miss is gone, because the slot part of the pick now comes from the choice registers. Two shipping seeds miss 200 MHz on the link clock, by 4.27 and 0.48 MHz, on the acknowledged-segment FIFO's write side (`acked_fifo.write_pointer` through the fill compare into `acked_ready`, 5.11 ns, unchanged logic), which moved in the placement of the larger scheduler. No change was made for them. The engine alone (`sim/engine/ooc_engine.sh`) was not run at 5f54bf6.

## Unit tests

- `make -C sim/control test`: 102 of 102 (98 before). The engine model queues one segment per busy slot and ends a queued one aborted after a memory abort. The new runs hold an engine or memory reset until a slot has a queued segment (`+reset_queued`, slow slots) and require queued segments, and aborted ones after a memory reset (6 and 7 in the two seeds). The first run of the full set failed `sparse_sequence` with a bank written while slots held its segments, which was `bank_active` wrapping at 8.
- `make -C sim/engine test`: every loop run and the 12 engine runs pass. Run 11 (`+queue_rate=70 +sdram_reset_at=80000 +queue_reset=1 +purge=1`) ends 12 segments aborted, six of them queued. Run 12 holds queued assignments through an engine reset.
- `make -C sim/engine_io all`, `make -C sim/output_path test`, `make -C sim first-cycle` (95 passed, 4 known failures) and `make -C sim sim-short` (16 of 16, boot, first-cycle) pass.

## Not checked or failed

- A `link_reset` control run with slow slots and a queued segment fails the fence check (request raised with an engine's `output_pending` high for 102 cycles), and fails the same way with the RTL of 607d89e (241 cycles), so it was left out of `run_tests.py`.
- `make -C sim/control faults` and the mutation runs were not rerun. No planted fault's text was changed.
- The other full-length rate cases, shipping build only, testbench of 28693bc, against release 2.1 (README): even 358.2 (355.2), skewed 357.9 (353.1), LZ77 355.8 (352.7), sparse 354.7 (344.7), mixed 357.7 (351.9), small 355.5 (343.8) M tokens/s. `rate_dense` and `rate_alternating` (input rate) were not finished, and none of the upgrade build's other rate cases were run.
- `sim/top/full_known_failures.txt` lists `rate_sparse_p0` and `rate_sparse_p1`, which now pass, so `sim-full` reports them as listed runs that pass until the lines are removed.
