# Lost turns of the short-segment sparse rate (c6a172f)

Sparse 24-group images cut into segments of at most 256 tokens ran at 331.7 and 331.8 M tokens/s at 7b49cdf, and the cause was not known. The top-level testbench now counts every engine turn that leaves no token, by cause, and this record gives the counts.

## Counters

Every engine cycle gives one slot its turn in stage 5 of the loop, where the loop decides whether the turn goes. `tb_top` classifies each engine's stage-5 turn from hierarchical references, with no RTL change:

| Cause | Condition at stage 5 |
|---|---|
| token | a decode or copy turn that writes a value |
| segment start or end | an initial or final turn that goes |
| output ring full | `room5` low |
| fetch FIFO short, segment start | initial turn with `bits_ready5` low |
| fetch FIFO short, in a segment | decode turn with `bits_ready5` low |
| empty slot, entry staged | no segment in the slot, and the engine has a ready bank whose image has a staged entry to hand out |
| empty slot, entry not staged | the same, with the entry not yet staged |
| empty slot, table load | no segment, no such bank, and a bank of the engine is loading |
| empty slot, next load | no segment, and a ready image with segments left is in none of the engine's banks (split by the builder being busy or idle) |
| empty slot, no image | none of the above |

The link sender's cycles are split into sending, no frame built, a built frame held for want of credit, and other. Counting runs from the first token that any engine writes, and the figures kept are those at the last one, the window over which the testbench takes the rate. A cause's share of all turns times 360 M/s (four engines at 90 MHz) gives its cost in tokens a second. The testbench also averages, per segment, the cycles from a slot's end beat to its next assignment, from the assignment to the first turn that goes, and the time from the assignment to the first word written into the slot's fetch FIFO.

With no frame mover in the RTL yet, no cause is given for it.

## Results

Upgrade build, `rate` test, cases from `sim/top/make_sparse_upgrade.py` (`--segment-tokens 256` for the short segments), RTL of c6a172f:

```
SIM_JOBS=1 sim/top/run_tests.sh build/sim/top_upgrade/tb_top <logs> /dev/null \
    rate:+select=sparse_p1:+cases=build/sparse256:+list=sparse_p1.list:+min_tokens=340
```

| Cause, M tokens/s | `sparse_p1`, 256-token segments | `sparse_p1`, encoder's segments | `small_p1` |
|---|---|---|---|
| tokens (turn count) | 330.3 | 346.5 | 344.0 |
| fetch FIFO short, segment start | 16.4 | 7.2 | 8.1 |
| empty slot, entry staged | 6.4 | 3.2 | 5.0 |
| segment start or end | 4.0 | 2.1 | 2.6 |
| empty slot, no image (after the last assignment) | 2.7 | 0.9 | 0.4 |
| fetch FIFO short, in a segment | 0.2 | 0.1 | 0 |
| output ring full | 0 | 0 | 0 |
| empty slot, table load or next load | 0 | 0 | 0 |
| rate at the receiver | 331.4, fail | 347.7 | 344.5 |
| segments, tokens | 3,454, 575,793 | 1,728, 581,326 | 2,304, 601,071 |
| end beat to next assignment | 12.0 cycles | 11.5 cycles | 15.5 cycles |
| assignment to first turn that goes | 58.5 cycles | 50.9 cycles | 45.2 cycles |
| assignment to first word in the slot's FIFO | 516.6 ns (46.5 cycles) | 432.6 ns (38.9 cycles) | 377.5 ns (34.0 cycles) |
| link: sending, no frame, no credit | 82.4, 13.9, 0.01% | 85.9, 10.5, 0.01% | 85.7, 10.0, 0.28% |

```
TURNS sparse_p1: fetch FIFO short, segment start    28675      turns   4.57%   16.4 M/s
TURNS sparse_p1: empty slot, entry staged           11107      turns   1.77%    6.4 M/s
TURNS sparse_p1: segment start or end               6906       turns   1.10%    4.0 M/s
TURNS sparse_p1: empty slot, no image               4728       turns   0.75%    2.7 M/s
SLOTS sparse_p1: 3430 assignments 12.0 cycles after the slot's end beat, 3453 starts 58.5 cycles after the assignment
SLOTS sparse_p1: 3453 first words in the slot's fetch FIFO 516.6 ns after the assignment
SLOTS sparse_p1: first read queued in the SDRAM unit 55.3 ns after the assignment, its first burst granted 341.3 ns later, its first word in the FIFO 120.0 ns after the grant
```

Profile 0 gives 331.2 M tokens/s in both builds, with the same split (16.7, 6.4, 4.0 and 2.7 M/s). At the parent of c6a172f, without the parse hold, `sparse_p1` ran at 331.2 M tokens/s with the same split, so the hold neither causes nor cures the loss.

## Cause

The loss is a fixed cost per segment. A slot idles for about 70 cycles between two segments, in three parts:

- From the assignment to the first word in the slot's fetch FIFO, 46.5 cycles on average. The read request moves with the assignment, so this is the SDRAM unit's latency for a slot's first burst, with the crossings. It is 38.9 cycles with the encoder's segments, so it grows with the number of reads in flight. Split at the SDRAM unit's reader queue and burst grant (`sdram_readers`), the request reaches the queue 55.3 ns after the assignment, its first burst is granted 341.3 ns after that (257.3 ns with the encoder's segments), and its first word is in the FIFO 120.0 ns after the grant. The wait for the grant, about 34 SDRAM cycles, is the largest part. The arbiter grants one burst every seven cycles or so (pick, encode, fetch, latch, update and two settle steps) in round robin, so a new request waits behind the bursts of the other slots' readers that are eligible.
- From that word to the first turn that goes, 12 more cycles: the fetch FIFO's crossing, the reader's first bits and the slot's next pass through the loop.
- From the end beat to the next assignment, 12.0 cycles: the end count two cycles after the beat, the pick, the five assignment steps and the request port.

Add the initial and final turns, and a segment of 168 tokens (1,008 cycles of turns) loses about 8% of its slot's time, where the budget from 360 to 340 M tokens/s allows 5.6%. The link is not the cause: rings never fill, and the sender waits for credit in 0.01% of its cycles. The table builder is not the cause either, since no turn is lost to a load.

Every empty-slot turn with no image comes after the run's last assignment (the testbench also keeps the counts at the last assignment, and this cause is 0 there in both runs), so it is the drain of the last image's segments, which finish at different times, and no image change inside the run loses a turn. Without that tail the short-segment run would give about 333 M tokens/s.

## What would fix it

The scheduler's share, 6.4 M tokens/s even if it fell to zero, cannot reach 340 alone, since 8.6 M tokens/s are missing. Its end-to-assignment path is the end count two cycles after the beat, the engine rotation of the pick, then the address, read, hold and compose steps and the port. Preparing the next staging entry before a slot frees would take out the four middle steps, about 4 of the 12 cycles and about 1.5 M tokens/s at this segment length. We did not make that change, because it leaves the case short and the control unit keeps only 2.2% margin out of context on its worst seed. The segment start has to overlap the previous segment: a slot would take its next assignment, and its read, while its current segment still decodes, so that the first words are in its fetch FIFO when the final turn goes. That changes the engine's slot readers and their busy rule, and the scheduler's slot bookkeeping, and it was not tried. Shortening the SDRAM unit's first-burst latency would help in proportion: a request's first burst granted ahead of the refill bursts of readers that are already running would take most of the 34-cycle wait away, and would need to be checked against the readers' FIFO levels. We tried that in a copy of the RTL that was not committed: `sdram_readers` keeps a flag per reader, set at the intake of a request and cleared at the reader's next grant, and the pick takes the lowest eligible flagged reader ahead of the round robin. It brought the grant wait from 341.3 to 286.6 ns and the rate to only 332.5 (profile 1) and 332.2 (profile 0) M tokens/s, with the segment-start loss at 15.1 M tokens/s:

```
SLOTS sparse_p1: first read queued in the SDRAM unit 55.2 ns after the assignment, its first burst granted 286.6 ns later, its first word in the FIFO 120.0 ns after the grant
RATE sparse_p1: 332.5 million tokens/s out
```

The grant wait that is left, about 29 SDRAM cycles, is the grant sequence and the controller's bursts already under way, including the host writer's, which take every third grant while codestreams come in. The segment start therefore has to be hidden rather than shortened.

The two cases stay in both builds' full-length rate runs, listed in `sim/top/full_known_failures.txt` with these causes. The listing was checked both ways: `sparse_p1` reports as a known failure, and a passing run listed by a planted line (`rate_small_p1`) fails the run.

```
known failure  rate (50 s): the same images with 40 clusters run at 331.4 M tokens/s ...
FAIL  rate passes but is listed as a known failure; remove it from /tmp/ctl-known-plant.txt
```

## Not checked

- The count at the last assignment and the split of the first read were added to the testbench after the other figures were taken. The reruns with them gave the same rates and counts.
- The counters read the scheduler's `has_staged`, `waiting_flag` and bank states one cycle late against the loop's turn, which can move a turn between the empty-slot causes at a change but not in or out of them.
- The frame mover of the new output path is not in this RTL, so its cause was not counted.
- The full `sim-full` and `sim-full-upgrade` targets were not run, only the cases named here.
