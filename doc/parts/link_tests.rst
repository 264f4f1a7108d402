Link tests
----------

The link's rules are checked by three protocol models, the ``link_core`` unit testbench and a testbench that joins the output rings to ``link_core``. The rules themselves are those of the Link section of the interface specification.

Protocol models
~~~~~~~~~~~~~~~

The link rules are model-checked with rumur, and ``make model`` runs the three models and the rule variants that must fail. Both models check the receiver buffer (no frame arrives to a full buffer), the replay buffer (a frame is freed only after the receiver stored it, and a slot is never filled while it is sent), data and order (each stored frame is the next one built, never twice, and a frame is skipped only when a reset discarded it) and progress (no deadlock, and from every state all frames can still be delivered).

================== ================================================================== =====================================
Model              Contents                                                           Size
================== ================================================================== =====================================
``link_messages``  transmitter and receiver rules, the frame line and the credit      2 replay slots, 2 receiver frames,
                   line, damaged or lost words, lost messages, timeouts at any time,  4 frames, numbers modulo 5 from 3,
                   two resets, each a link-domain reset or a configuration            epoch modulo 4, 2 words and
                                                                                      2 messages in flight
``link_pipeline``  one rule firing per link cycle: framer fill and publish with the   2 slots, 2 receiver frames, 3 frames
                   registered free-slot test, sender with back-to-back frames and     (two data frames of 4 words and a
                   the frame length read from the slot, messages checked a cycle      last frame of 2), numbers modulo 6
                   before they are applied, sequence update, timeouts, word-by-word   from 4, 1 training word, 1 damaged
                   receiver that counts to the header's length, a damaged word        word
``link_images``    control's image list with link image numbers, segment hand-out,    4 images, 2 numbers, a list of 1,
                   beat counts and the number fence, engine slots, output rings,      2 segments an image, 2 slots,
                   the framer's beats in order, the link's fence answer, stray beats, 3 frames in the rings, 3 beats in
                   link-domain, engine-domain and SDRAM-domain resets with the purge  flight, 3 resets, 1 stray beat
================== ================================================================== =====================================

The numbers start just below the wrap, so both models cross it, and each keeps the number space larger than the replay window plus the receiver buffer. What the models leave out:

- Time. Timeouts fire at any moment, which covers early ones, and faults are applied as a word or message arrives.
- In the message model a frame is one message, so the frame length does not enter it. A damaged token count or framing code costs the receiver the frame it hits and at most the one before, which the model covers by damaging or losing any frame. The framer, gearbox and ring reads are not modelled.
- The pipeline model has no resets and no epochs, which the message model covers. Its framer fills a frame in one cycle after a ring wait of any length. Its data frames are four words and its last frame two, and only one word is damaged in a run, because any number of damaged words goes over the five-minute limit (runs/link-models.md).
- The slot stall variants need longer frames to fail, because the registered free-slot test starts the framer a cycle after the acknowledgement and the header fields are written a cycle after the payload. A payload fill of the slot being sent shows with five-word data frames and a three-word last frame, and a two-word last frame written into it with seven-word data frames.
- The framer's registered ring choice is not modelled; ring data arrives at any time.
- The image model's list holds one image, so two listed images never share a number, which the design keeps with 16 numbers for 8 list entries. A segment's end puts its last frame into the rings in the same step, and the link sees a frame in the rings as soon as it is there, which the design's 64-cycle hold before a fence request covers (Link, Number fence). Building, sending and acknowledging a frame is one step that queues its beat in order. The 16-cycle guard after an answer is modelled as a hold that ends only once no earlier answer is in flight and the link is idle again. A stray beat carries a listed number and a segment index not handed out. A beat damaged into the identity of a handed-out segment is not modelled and would be counted.

Each variant below changes one rule and must give the error shown.

============================ ================================================ ==========================================
Variant                      Change                                           Error
============================ ================================================ ==========================================
``sync-takes-next``          receiver takes every sync word, number top_seq   frame freed before the receiver accepted it
``sync-takes-oldest``        receiver takes every sync word, number ack_seq   frame accepted twice
``no-epoch-echo``            transmitter uses messages of another epoch       acknowledgement outside the window
``toggling-epoch``           epoch of one bit                                 acknowledgement outside the window
``no-slot-stall``            framer may fill the slot being sent (5-word      framer fills the slot being sent
                             data frames, 3-word last frame)
``no-slot-stall-length``     the same with 7-word data frames and a 2-word    frame length disagrees with its header
                             last frame
``no-update-stall``          frame may start while send_seq is written        window invariant
``fixed-length-receiver``    receiver takes every frame as a data frame       frame length disagrees with its header
``damaged-length-reached``   misframing after a damaged header is an error    misframing reached
``no-timeouts``              no acknowledgement or credit timeout             deadlock
``no-running-timeouts``      no acknowledgement timeout, no retrain while     liveness
                             running
``images-no-segment-check``  a beat counts on its number alone                image done before all its segments were
                                                                              acknowledged
``images-no-fence``          a number is handed out again at once             beat of an earlier image counted
``images-early-answer``      the link answers a fence without draining the    beat of an earlier image counted
                             rings
``images-short-hold``        the request rises again while an earlier answer  answer of an earlier fence request taken
                             is in flight
============================ ================================================ ==========================================

Each counterexample is also a case in ``tests/cases/link`` that the Python model runs with the specified rules and with the flawed one. Both slot stall variants are ``slot_reused_while_sending`` there. The frame length rule has no message-level form and is covered by the Python model's word receiver tests (short frames back to back, frames a word too long, cut short by a header or headed by a damaged token count).

Unit testbench
~~~~~~~~~~~~~~

``make -C sim/link test`` runs ``sim/link/tb_link.sv`` under Verilator in fourteen settings: plain traffic, full ring rate, frame and credit bit errors, a credit stop long enough to retrain, credit pauses that fire the acknowledgement timeout, a link-domain reset in mid-traffic, ``acked_ready`` held low for 4,000 cycles, a ring flush with an open segment, a slow receiver, traffic in bursts with credit pauses that bring the slot stall, fence requests with and without faults, and all faults together. The testbench holds 24 ring models with the rings' timing and frame cuts, writing segments of 0 to 700 tokens, a line model with delay and bit errors, and a receiver model that keeps the link's receiver rules and sends grouped credit messages. It checks every segment's tokens, frame indexes, result and error code, and that every segment finished or was cut by a flush or reset. It asserts in every cycle that ``send_seq`` stays inside ``[ack_seq, top_seq]``, that the replay buffer holds at most 16 frames from ``beat_seq``, that the framer never fills the slot being sent, that an expired acknowledgement timer has frames outstanding and that the gearbox insert position stays below 56 bits. A read of an empty ring fails the run.

The receiver model takes a frame's length from its header alone. A CRC failure over that length, a header inside a frame and a body word right after a tail each fail the run, unless a word of the frame was damaged or a reset cut it. Beats must come in order, with the frame's image number and segment index, one for each accepted last or abort frame and only after a credit message acknowledging it has left the receiver. A link reset empties the beat queue, and every queued frame must have given its beat by the end. ``acked_ready`` is high in 20% to 100% of cycles.

The basic run's frames are compared bit for bit with those of ``model/link.py`` by ``sim/link/check_frames.py``. These planted faults must fail:

- one token changed in a ring
- the frame check on a frame changed after the run, with its CRC made good again
- a last frame sent one payload word longer than its header says, which fails the CRC and leaves a word past the tail
- a last frame one payload word shorter, which ends before the header's length
- a data frame marked for a beat in the RTL's beat memory, a last frame unmarked, and a testbench that misses every other acknowledgement
- a last frame's segment index changed in the beat memory, which the testbench's beat check must catch
- a fence answered as soon as the builds have ended, without waiting for the beats, which the testbench's fence check must catch

The ``fences`` and ``fences-errors`` runs raise a fence request every 1,500 and 2,100 cycles, the second with word errors, a ring flush and a link-domain reset. The answer must come within 20,000 cycles, once per request, and only after ``beat_seq`` has passed every frame published before the request. Under the full-rate writer of the other runs the rings always hold a frame, so these runs use the default ring rate.

The slot-reuse run sends traffic in bursts that start at random points of the credit message grid, because the slot stall needs the acknowledgement timer to start off the grid. With the stall removed it fails on the per-cycle assertion.

Ring testbench
~~~~~~~~~~~~~~

``make -C sim/link_rings test`` joins the ``output_rings`` of four engines to ``link_core``. A behavioral engine loop gives each of the 24 slots a turn every sixth engine cycle, samples ``ring_room`` in the cycle before and writes a start mark, a token or an end mark through registered outputs. Segments go back to back with random pauses, bubbles and, in some runs, stalls of hundreds of turns. Segment lengths are drawn from 0, 1, 82, 83, 84, 85, 168, multiples of 84, one to three tokens short of a multiple and random values up to 700. The clocks run near 90 MHz and 150 MHz (11.1107 ns and 6.66723 ns by default), so the edges drift. ``frame_receiver`` keeps the link's receiver rules and sends grouped credit messages.

Each token carries its segment number in its top eight bits. For each accepted frame the testbench checks that the segment is the next due on its ring, that the frame index follows on, that the tokens match, that a data frame holds exactly 84 tokens and no result, that a last frame holds the rest with the segment's result and error code, that the frame has exactly ``ceil(20 n / 56) + 2`` words and that the payload is zero past the last token. Every segment must finish exactly once, and a read of a ring entry not yet written fails the run. Frame lengths and beats are checked as in the unit testbench, with ``acked_ready`` high in 70% of cycles.

The reset runs assert the engine-domain or link-domain reset once in mid-traffic, and the behavioral loop drops a segment that is open when the engine-domain reset comes, as the loop does. Every segment started before the reset, or within 300 link cycles after it ends, may be cut (end with an abort frame, end at a new epoch or send no frame), but the tokens it sends must match. Every other segment must arrive whole.

===================== ==============================================================
Run                   Settings
===================== ==============================================================
``basic``             four engines, 12 segments a slot
``one-engine``        one engine, 40 segments a slot
``slow-receiver``     receiver frees a frame buffer in 2% of cycles
``credit-pauses``     700-cycle credit pauses every 2,500 cycles, message jitter
``line-errors``       300 word errors a million, 100 damaged messages a thousand
``engine-stalls``     stalls of up to 300 turns, pauses up to 400 turns, 40% bubbles
``other-clocks``      periods of 11.7391 ns and 6.50117 ns
``engine-rate``       every slot at full rate, 2,000-token segments
``link-rate``         engines at 200 MHz, 2,016-token segments
``sparse-rate``       engines at 200 MHz, 256- and 168-token segments in turn
``sparse-256``        engines at 200 MHz, 256-token segments
``sparse-168``        engines at 200 MHz, 168-token segments
``sparse-engines``    engines near 90 MHz, 256- and 168-token segments in turn
``engine-reset``      engine-domain reset of 100 link cycles at cycle 6,000
``engine-reset-slow`` 40 cycles at cycle 9,000, slow receiver
``link-reset``        link-domain reset of 100 link cycles at cycle 6,000
``link-reset-errors`` the same at cycle 12,000, word errors, message jitter
``everything``        slow receiver, credit pauses, word errors, stalls
===================== ==============================================================

The segments finished and tokens a link cycle of each run are in runs/link-rings-ooc.md.

The testbench follows every entry from the ring's write port to the framer. Each read must take the head of its ring's queue at the ring's read pointer, and the same entry must reach the framer's register four cycles later. A flush empties the queues. A read of an empty queue is a read past the write pointer, and a build of no entries fails.

These planted faults must fail: a token changed on its way into a ring, ``ring_level`` tied to its maximum, one entry of engine 0 skipped by its ring's read pointer, the framer's settling time forced to zero, a pick's frame length forced to zero, and a last frame one payload word longer or shorter than its header says. A second build runs the block RAMs as DP16KD instances on the cell model, and its frames of the basic run must equal the behavioral run's. The basic run's frames must match the Python model's bit for bit.
