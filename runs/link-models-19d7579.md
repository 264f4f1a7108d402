# Link models with the reset frame (19d7579)

The output path now sends a reset frame (kind 3) after an engine-domain reset, behind every frame the framer has built and ahead of later ones, and the receiver ends every open segment of its epoch at it. After a link-domain reset the engine side cuts every open segment, which ends with an abort frame in the new epoch. We extended the three protocol models, the Python link model and the receiver model with both rules.

## Message model

The message model now carries segments. Each frame has a kind (data, last, abort, reset), a segment and a frame index, and the receiver keeps each segment closed, open or ended by a reset frame in this epoch. Two segments of two frames are decoded. New checks:

- `no segment stays open`, a liveness property: from every state a state with no open segment at the receiver is reachable.
- `frame of a segment after a reset frame ended it`. Every segment has its own ghost, so any frame of such a segment is stale.
- `segment starts after its first frame` and `frame index out of order`.

The full model with an engine-domain reset, two link-domain resets and every line fault took about 130 million states and did not finish its progress check in 600 s. We run it in three configurations instead:

| Run | Resets | Faults | Frame order |
|---|---|---|---|
| messages | two link-domain resets or configurations | damaged and lost words, lost credit messages, retrains | segment by segment |
| messages-engine-reset | one engine-domain reset | the same | any interleaving |
| messages-both-resets | one engine-domain reset, one link-domain reset or configuration | lost credit messages and retrains only | any interleaving |

An engine-domain reset together with line faults and a link-domain reset is therefore not checked in one run, and neither is a second engine-domain reset.

## Image model

Finished frames now pass from the rings to the frame FIFOs through a move rule. Control's hold ends only once every frame that was in a ring when the hold began has reached a FIFO, which is what the wait for each engine's `output_pending` gives. The link then marks the frames in the FIFOs and answers after their beats. An engine-domain reset flushes rings and FIFOs and cuts the engines' segments without a frame. The SDRAM purge turns ring frames into abort frames, which give the same beat, and leaves the FIFOs to be sent. The reset frame gives no beat, and the pending reset frame of the fence's step 2 is not in this model, which has no beat pointer.

## Pipeline model

The framer's input is now a frame FIFO (`fifo_ready`, `fifo_wait`). A new rule flushes the FIFO while the framer fills a slot. The framer then drops the frame it was reading, whose first entries may already be in the slot, and builds a two-word reset frame in the same slot under the same number. The sender also asserts that the slot it reads holds a frame.

The flush is a rule between two link cycles, not an input of the cycle rule. It writes only the slot being filled, which the slot stall keeps from the sender, so nothing else in the cycle depends on it. As a cycle input (8ba56aa) it doubled the rules that the main run evaluates, which took 161 s against 114 s for the same 469,036 states at the same load. With the flush and the damaged word together the run took 1.2 million states and did not finish its progress check in 300 s, so the flush runs as a second configuration, `pipeline-flush`, without a damaged word. The `flush-keeps-number` variant lets the dropped frame keep its number and builds the reset frame under the next one, and the sender then reads a slot whose header was never written.

## Results

`make model` at 19d7579 (rumur v2025.02.02, `cc -O2 -mcx16`, four threads for the passing runs, one for each variant, 300 s limit per run, machine load 10 to 12), 753 s in all:

| Run | States | Time | Result |
|---|---|---|---|
| messages | 14,284,513 | 120 s | no error |
| messages-engine-reset | 8,588,810 | 84 s | no error |
| messages-both-resets | 21,702,809 | 178 s | no error |
| pipeline | 469,036 | 109 s | no error |
| pipeline-flush | 186,365 | 35 s | no error |
| images | 3,214,035 | 26 s | no error |
| sync-takes-next | 9,126 | 0 s | frame freed before the receiver accepted it |
| sync-takes-oldest | 25,930 | 0 s | frame accepted twice |
| no-epoch-echo | 6,356 | 1 s | acknowledgement outside the window |
| toggling-epoch | 8,507 | 0 s | acknowledgement outside the window |
| reset-frame-late | 80,879 | 0 s | frame of a segment after a reset frame ended it |
| partly-read-frame-kept | 61,947 | 1 s | frame of a segment after a reset frame ended it |
| no-reset-frame | 728,542 | 14 s | liveness property "no segment stays open" violated |
| receiver-ignores-reset | 1,378,883 | 29 s | liveness property "no segment stays open" violated |
| no-link-cut | 2,000 | 0 s | segment starts after its first frame |
| flush-keeps-number | 545 | 0 s | sender reads a slot that holds no frame |
| no-slot-stall | 33,400 | 4 s | framer fills the slot being sent |
| no-slot-stall-length | 87,509 | 12 s | frame length disagrees with its header |
| fixed-length-receiver | 233,405 | 38 s | frame length disagrees with its header |
| damaged-length-reached | 1,066 | 0 s | misframing reached |
| no-update-stall | 84,022 | 11 s | invariant "window within the replay buffer" failed |
| no-timeouts | 618 | 0 s | deadlock |
| no-running-timeouts | 589,714 | 7 s | liveness property |
| images-no-segment-check | 6,866 | 0 s | image done before all its segments were acknowledged |
| images-no-fence | 5,094 | 0 s | beat of an earlier image counted |
| images-early-answer | 119,432 | 1 s | beat of an earlier image counted |
| images-no-pending-wait | 160,695 | 1 s | beat of an earlier image counted |
| images-short-hold | 2,155 | 0 s | answer of an earlier fence request taken |

```
messages-both-resets: 21702809 states, 178 s, pass
pipeline: 469036 states, 109 s, pass
pipeline-flush: 186365 states, 35 s, pass
receiver-ignores-reset: 1378883 states, 29 s, pass (found: liveness property "no segment stays open" violated)
flush-keeps-number: 545 states, 0 s, pass (found: sender reads a slot that holds no frame)
rc=0 total=753s
```

Before and after, for the runs that existed at f8bfd4b (`make model` at f8bfd4b earlier on the same machine, same settings, load about 8). Two earlier `make model` runs on the branch also passed every run: 268bcbf (before the pipeline flush, 731 s) and 8ba56aa (flush as a cycle input, 923 s, pipeline at 195 s under a load of 13).

| Run | f8bfd4b | 19d7579 |
|---|---|---|
| messages | 14,210,633 states, 88 s | 14,284,513 states, 120 s |
| pipeline | 469,036 states, 103 s | 469,036 states, 109 s |
| images | 1,420,810 states, 8 s | 3,214,035 states, 26 s |

The five new message variants run on a cut model (one engine-domain reset, no link-domain reset, no damaged or lost words), except `no-link-cut`, which runs the main configuration.

messages-both-resets is the closest to the limit, and the run times grew by up to 1.7 times with the machine's load over this work. Under a heavier load they may time out, which `run_model.sh` reports as a failure. Leaving configuration restarts out of messages-both-resets would cut it to 15,321,176 states (159 s in one trial run, not part of `make model`).

## Counterexamples

- `reset-frame-late`: an engine-domain reset with no segment open, then the framer builds a new segment's frame 0 ahead of the reset frame, which ends the segment, and its frame 1 follows.
- `partly-read-frame-kept`: the frame that the framer was reading goes out behind the reset frame.
- `no-reset-frame` and `receiver-ignores-reset`: a segment cut by the engine-domain reset stays open once no link-domain reset is left to end its epoch.
- `no-link-cut`: a segment not cut by a link-domain reset sends its frame 1 in the new epoch, whose receiver never saw frame 0.
- `flush-keeps-number`: the reset frame is built under the number after the dropped frame's, and the sender sends the dropped frame's number from a slot whose header was never written. This is a cycle-level trace with no form in the Python model, so it is left to the link testbench (sequence numbers contiguous across an engine-domain reset).
- `images-no-pending-wait`: an image aborted by an SDRAM-domain reset leaves its last frame in a ring, the link answers the fence with empty FIFOs, and the frame's beat counts for the next image with the same number.

Each of the others is a test in `model/tests/test_link.py` (section on counterexamples).

## Python and receiver model checks

`python3 -m pytest -q model/ tests/` at 268bcbf: 714 passed in 98 s. `python3 -m pytest -q model/tests` at 8ba56aa (the Python model and tests are the same at 19d7579): 670 passed in 33 s. `model/tests/test_link.py` has 354 tests, of which 261 take segments of 0 to 255 tokens and 335 to 337, 1,000 and 16,384 tokens through frame FIFO entries and frames, against a field-by-field layout written from the specification's tables.

Faults planted in `model/link.py` at 3ff4dbd, each run against `model/tests/test_link.py` and then removed:

| Fault | Tests failing |
|---|---|
| head entry error code at bit 66 | every bit-for-bit segment case |
| receiver ignores the reset frame | 4 |
| parse accepts a reset frame with tokens | 3 |
| framer never owes a reset frame | 2 |
| no check of a frame after a reset frame ended its segment | 1 |

The receiver model's self-test (`make -C sim selftest` at 268bcbf, all four self-tests pass) sends three segments of about 400 tokens, resets the reference transmitter after seven frames and checks that the cut segment ends at the reset frame with a prefix of its tokens and that nothing stays open. It passes. With `+skip_reset_frame` the transmitter sends no reset frame and the run fails:

```
ERROR link_receiver: after the reset frame: image 6 segment 1 open with 2 frames since 131158727 at 136334595
FAIL engine-domain reset: 1 of 2 segments as expected, 0 reset frames sent, 0 received
```

The top-level testbench was built with the changed receiver model (`make -C sim build/sim/top/tb_top`, receiver model of cde096f, RTL of f8bfd4b, which sends no reset frames yet) and run with `SIM_JOBS=2 sim/top/run_tests.sh build/sim/top/tb_top build/sim/top/logs-models sim/top/known_failures.txt smoke resets`. Both pass, with no malformed frame and no segment open at the end:

```
link_receiver: 114894 tokens, 1528 good frames, 0 dropped (0 corrupted, 0 misframed, 0 malformed, 0 cut by a reset), 0 copies, 2 syncs adopted, 0 reset frames, 0 segments ended by reset frames, 0 by new epochs, 0 open, 2858 credit messages, 0 errors
```

The other top-level tests were not run. `run_model.sh` now fails a run whose edit changed nothing (shown with an edit of a constant that does not exist). An edit of several expressions of which only some apply is not caught.
