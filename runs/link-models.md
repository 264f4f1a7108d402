# Link protocol models

## Frame length rule (6ee3e43)

A frame is now the header, `ceil(20 n / 56)` payload words and the tail, so a segment's last frame carries only the words its tokens need. Credits, sequence numbers and replay slots still count frames, so the credit and window rules did not change.

- The message model sends a frame as one message and is unchanged. A damaged token count or framing code costs the receiver the frame it hits, and at most the frame before when the next word is a body word. The model already damages or loses any frame.
- The pipeline model counts words, so it changed. Its data frames stay four words long, and the last of its three frames is two words (0 tokens), the shortest frame. The two share slot 0, so a refill of that slot changes the length that the sender reads. The sender reads the length from the slot's header fields in every word, as it reads the other header fields. The receiver counts body words to the header's length and flags a frame whose framing disagrees. A damaged header carries the other length.

`make model` at 6ee3e43 (rumur v2025.02.02, `cc -O2 -mcx16`, 4 threads for the two main runs and one for each variant, 300 s limit per run, machine load about 20), 8 min 31 s in all:

| Run | States | Time | Result |
|---|---|---|---|
| messages | 14,210,633 | 160 s | no error |
| pipeline | 469,036 | 166 s | no error |
| sync-takes-next | 7,916 | 0 s | fails as required: frame freed before the receiver accepted it |
| sync-takes-oldest | 23,211 | 0 s | fails as required: frame accepted twice |
| no-epoch-echo | 5,456 | 0 s | fails as required: acknowledgement outside the window |
| toggling-epoch | 7,208 | 0 s | fails as required: acknowledgement outside the window |
| no-slot-stall (5-word data frames, 3-word last frame) | 33,400 | 6 s | fails as required: framer fills the slot being sent |
| no-slot-stall-length (7-word data frames) | 87,509 | 18 s | fails as required: frame length disagrees with its header |
| fixed-length-receiver | 233,405 | 57 s | fails as required: frame length disagrees with its header |
| damaged-length-reached | 1,066 | 0 s | reaches the receiver's misframing path after a damaged header |
| no-update-stall | 84,022 | 16 s | fails as required: window invariant |
| no-timeouts | 555 | 0 s | fails as required: deadlock |
| no-running-timeouts | 580,353 | 9 s | fails as required: liveness property violated |

```
messages: 14210633 states, 160 s, pass
pipeline: 469036 states, 166 s, pass
no-slot-stall-length: 87509 states, 18 s, pass (found: frame length disagrees with its header)
```

### Cut

With any number of damaged words the pipeline model found no error in 674,966 states, but took 328 s (4 threads, load about 20), over the five-minute limit. Most of the time went to the progress check after the search. A budget of two damaged words gave more states, not fewer (820,000 and still growing when stopped), because the counter splits states. With one damaged word a run it takes 469,036 states and 166 to 258 s. Any number of damaged frames stays covered by the message model.

| Pipeline model | States | Time | Result |
|---|---|---|---|
| 4-word frames, before the frame rule (e858046) | 558,970 | 209 s | no error |
| 4-word data frames and a 2-word last frame, any damaged words | 674,966 | 328 s | no error, over the limit |
| the same, a damaged header keeps its length | about 690,000 | stopped in the progress check | not finished |
| the same, one damaged word | 469,036 | 166 s | no error (make model) |

### What the variants show

The slot stall also keeps the frame length fixed. In the no-slot-stall-length trace, frame 0 (slot 0, seven words) is being sent a second time when the acknowledgement of its first copy frees slot 0. The framer fills the two-word last frame into slot 0 while the sender is at words 3 and 4, publishes its header fields as the sender reaches word 5, and the sender reads a length of two and ends the copy with a tail at word 5. The receiver, which took the tail's place as word 6 from the header, gets it as word 5 and flags the frame. It needs seven-word frames, because the framer starts a cycle after the acknowledgement and writes the header fields a cycle after the payload. With five-word frames and a one-word payload in the last frame, the payload fill itself shows (no-slot-stall). With four-word data frames, as in the main run, neither shows in the search, so the main run relies on the variants for the slot stall.

The RTL sender may instead hold the frame length from the header word. That is safe as well, and the model's choice is the weaker one.

`fixed-length-receiver` takes every frame as a data frame and fails on the first short frame. `damaged-length-reached` turns the misframing checks into errors and is reached in 1,066 states by a damaged header, so those paths are not vacuous.

### Variant runs on one thread

The first `make model` at eecb679 stopped at `no-epoch-echo`: with four threads it found `frame freed before the receiver accepted it` before `acknowledgement outside the window`, both real failures of the flawed rule. The first error found depended on thread timing, which is why the state counts of failing variants changed between runs. `run_model.sh` now runs every failing variant on one thread, and two runs of `no-epoch-echo` then found the window error in 5,456 states each.

### Not checked

- The six- and seven-word main runs with the slot stall were not made, being over the limit.
- Resets and epochs stay in the message model only, as before.
- The receiver's one-word wait before it takes a frame, to see whether a body word follows, is in the Python model and the receiver model, not in the pipeline model, where a stray body word after a good frame is an error of the sender.

## Earlier record (e858046)

Commit e858046, `make -C formal model` (rumur v2025.02.02, generated C built with `cc -O2 -mcx16`, 4 verifier threads, 300 s limit per run). The top-level `make model` calls the same target.

| Run | States | Time | Result |
|---|---|---|---|
| messages | 14,210,633 | 129 s | no error |
| pipeline | 558,970 | 209 s | no error |
| sync-takes-next | 8,851 | 0 s | fails as required: frame freed before the receiver accepted it |
| sync-takes-oldest | 23,067 | 0 s | fails as required: frame accepted twice |
| no-epoch-echo | 5,520 | 0 s | fails as required: acknowledgement outside the window |
| toggling-epoch | 27,742 | 0 s | fails as required: acknowledgement outside the window |
| no-slot-stall | 23,562 | 1 s | fails as required: framer fills the slot being sent |
| no-update-stall | 55,318 | 3 s | fails as required: window invariant |
| no-timeouts | 116 | 0 s | fails as required: deadlock |
| no-running-timeouts | 580,353 | 5 s | fails as required: liveness property violated |

State counts of the failing variants change from run to run, because the threads stop at the first error. Other runs kept the machine at a load of five to eight during the run.

One run outside `make model`: the pipeline model with six-word frames (`LAST_WORD: 5`, 3 threads) found no error in 815,351 states and 6 min 19 s, over the five-minute limit.

### Counterexamples and what they changed

The first specification let the receiver adopt a sync word marked cold, sent after a reset before any credit message was accepted, so that a configuration restart (epoch back to 0) would still be taken. The message model found two ways for this to lose frames. In the first, a credit message sent before the configuration arrived after it, matched epoch 0 and acknowledged a frame that the new transmitter had just sent. A guard time after the sync word removed that trace. In the second, the cold sync word itself was lost, the receiver kept its old state, and its fresh messages of epoch 0 acknowledged the new transmitter's frame 0 because the numbers happened to agree. The cold bit and the guard were dropped. Instead the receiver forgets its epoch when the forwarded clock stops for more than 1 us, which it does while the FPGA configures, so a configuration looks like power-up to the receiver.

The adoption rule itself (receiver takes the sync word's number only when the epoch changes) and the multi-bit epoch are shown by the sync-takes-next, sync-takes-oldest and toggling-epoch variants. The epoch echo in credit messages is shown by no-epoch-echo, where the new transmitter sees an acknowledgement of the old epoch.

The pipeline model had both stalls from its first version, and the variants show that each is needed. Without the slot stall, a resent frame whose first copy is acknowledged mid-send has its slot refilled under it. Without the update stall, the sender's increment overwrites a move of `send_seq` up to a new acknowledgement. When the RTL was retimed, the free-slot test became a register and credit messages became checked a cycle before they are applied; both went into the pipeline model. With the registered test the framer starts a cycle later, and three- or four-word frames no longer show the slot hazard, so the no-slot-stall variant runs six-word frames.

Each message-level counterexample is a case in `tests/cases/link/`, run by `model/tests/test_link.py` with the specified rules (must pass) and with the flawed rule (must fail with the same error). The update stall is a cycle-level race with no message-level form; the link unit testbench asserts in every cycle that `send_seq` stays in the window, and its slow-receiver run has 629 cycles in which a credit message and a frame start meet.

### Found by the unit testbench, then modelled

- The receiver first set its resend flag for copies of stored frames. After one credit pause the link resent about a third of its frames (647 resends and 153 rewinds in a run of 56,232 tokens), because every rewind sent copies that asked for the next rewind. Copies are now dropped quietly; both models and the Python model have the rule, and `copies_do_not_ask_for_resend` is its case. The same run then needs 3 resends and one rewind.
- The credit line first used a plain start bit, 30 data bits and a stop bit with four idle bits between messages. A link-domain reset released in the middle of a message left the credit receiver out of step for good. The line now sends groups of a 0 bit and three data bits and marks idle by four high bits. This is below the level of the models.

### Model errors found on the way

- The first pipeline run failed with the framer filling the slot being sent even with the stall. The model's numbers ran modulo 5 with two slots, so numbers 4 and 0 shared a slot at the wrap. The number space is now modulo 6, a multiple of the slot count, as 256 is of 16.
- The first full message model, with three words in flight and faults allowed at any position of either line, took 83,163,126 states and 16 min 20 s. A fault only matters when its word arrives, so faults now hit the head of each line, and two words are in flight.
- The liveness property is checked as "from every state a state with all frames delivered is reachable". Removing only the acknowledgement timeout does not break it, because a retrain also resumes from the acknowledgement, so the progress check is shown failing with both recoveries removed.
