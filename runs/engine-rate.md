# Engine loop rate on dense segments

`make -C sim/engine rate` runs `engine_tb` on `dense_rows` (96 segments of one block row, 1,024 tokens each) and `dense_bands` (12 segments of 16 block rows), each once with fetch words from the assignment on and once with them already queued behind the previous segment (`+prefetch=1`). The run fails below 0.99 tokens a turn.

The figures below were recorded in the engine notes at 2e9e1c6 and 5ef0556 and moved here from them. The commit of each intermediate build was not recorded with its figures; the last row is the loop of 08e27ef.

Tokens per turn, with the turns lost per segment end in parentheses:

| Build | rows | rows, prefetch | bands | bands, prefetch |
|---|---|---|---|---|
| before the boundary registers | 0.9960 (4.07) | 0.9969 (3.18) | 0.9997 | 0.9997 |
| boundary registers | 0.9961 (4.03) | 0.9961 (4.03) | 0.9997 | 0.9997 |
| pickup in stage 1 | 0.9961 (4.03) | 0.9968 (3.31) | 0.9997 | 0.9997 |
| start entries first | 0.9961 (4.03) | 0.9969 (3.13) | 0.9997 | 0.9997 |
| readiness in stage 5 | 0.9961 (4.03) | 0.9969 (3.13) | 0.9997 | 0.9997 |
| free register and reader flags (9835161) | 0.9961 (4.03) | 0.9969 (3.13) | 0.9997 | 0.9997 |

Turns of `dense_rows` by cause, 90 segment ends in the window, before the boundary registers and with start entries first:

| Turn | before | after | before, prefetch | after, prefetch |
|---|---|---|---|---|
| token | 92,160 | 92,160 | 92,162 | 92,162 |
| idle | 124 | 120 | 98 | 94 |
| initial | 90 | 90 | 94 | 94 |
| initial, waiting | 62 | 63 | 4 | 4 |
| end | 90 | 90 | 90 | 90 |
| end, waiting | 0 | 0 | 0 | 0 |
| `ring_room` low | 0 | 0 | 0 | 0 |
| `bits_ready` low | 0 | 0 | 0 | 0 |

The boundary registers added two cycles to the round trip from the end turn to the next start, which cost a whole turn per segment when the fetch words were in place (3.18 to 4.03). Picking up an assignment in the slot's next stage 1, rather than waiting for its idle stage 6, won most of it back (4.03 to 3.31). The pickup brought the first decode turn close behind the start entry, and the rings held `ring_room` low while a start entry waited for the write port, three bubbles in the run. Writing start entries first and counting a waiting start as an entry removed them (3.31 to 3.13).

The run also fails as it should with the link read at 20% and a gap of 100 cycles after each frame (0.58 tokens a turn).

The free register of 9835161 reads each reader's `idle` one cycle late. All four cases of `make -C sim/engine rate` give the turn counts of 2f69509 exactly (run on both on the same day), because the reader is idle by the time the done beat has moved in every hand-over of these runs.

Not run here: the rate of a whole engine with the SDRAM unit's fetch latency, which only the top-level rate runs include.
