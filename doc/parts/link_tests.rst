Link tests
----------

Protocol models
~~~~~~~~~~~~~~~

The link rules are model-checked with rumur, and ``make model`` runs three models and the rule variants that must fail. The models check the receiver buffer (no frame arrives to a full buffer), the replay buffer (a frame is freed only after the receiver stored it, and a slot is never filled while it is sent), data and order (each stored frame is the next one built, never twice, and a frame is skipped only when a reset discarded it) and progress (no deadlock, and from every state all frames can still be delivered).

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

What the models leave out:

- Time. Timeouts fire at any moment, and faults are applied as a word or message arrives.
- In the message model a frame is one message, so the frame length does not enter it, and the framer and gearbox are not modelled.
- The pipeline model has no resets and no epochs. Its framer fills a frame in one cycle, its data frames are four words and its last frame two, and only one word is damaged in a run, because more goes over the five-minute limit (``runs/link-models.md``).
- The image model's list holds one image, so two listed images never share a number. A segment's end puts its last frame on the output path in the same step, which the design's 64-cycle hold before a fence request covers. A beat damaged into the identity of a handed-out segment is not modelled and would be counted.
- None of the models has the output path of the engine domain, its reset frame or the frame FIFOs.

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

Each counterexample is also a case in ``tests/cases/link`` that the Python model runs with the specified rules and with the flawed one. The frame length rule is covered by the Python model's word receiver tests.

Link testbenches
~~~~~~~~~~~~~~~~

``make -C sim/link test`` runs ``tb_link`` in fourteen settings (plain traffic, full ring rate, frame and credit bit errors, a credit stop that forces a retrain, credit pauses that fire the acknowledgement timeout, a link-domain reset, ``acked_ready`` held low for 4,000 cycles, a ring flush with an open segment, a slow receiver, bursts that bring the slot stall, fence requests with and without faults, and all faults together). It holds 24 ring models of release 2.0 that write segments of 0 to 700 tokens, a line model with delay and bit errors, and a receiver model with the link's receiver rules. It checks every segment's tokens, frame indexes, result and error code, beats in order and only after their acknowledgement, and asserts in every cycle that ``send_seq`` stays inside ``[ack_seq, top_seq]``, that the replay buffer holds at most 16 frames from ``beat_seq``, that the framer never fills the slot being sent, that an expired acknowledgement timer has frames outstanding and that the gearbox insert position stays below 56 bits. The basic run's frames are compared bit for bit with ``model/link.py``. Its planted faults (a changed token, a frame altered after the run with its CRC made good, a last frame a word long or short, wrong beat marks or indexes, and a fence answered without waiting for the beats) must fail. The fence fault is a listed known failure, because it shows only when a fence reaches its beat step while frames built before the request are still unpassed.

``make -C sim/link_rings test`` joins the release 2.0 ``output_rings`` of four engines to ``link_core``, with a behavioral loop for the 24 slots, segment lengths from 0 to 700 tokens (every residue around 84) and clocks near 90 and 150 MHz that drift. It checks every accepted frame against its ring's next segment, exactly 84 tokens in a data frame, ``ceil(20 n / 56) + 2`` words a frame and zero payload past the last token, and every segment exactly once. Its 18 runs add slow receivers, credit pauses, line errors, engine stalls, other clock periods, full-rate and sparse-rate runs and one engine-domain or link-domain reset, after which every segment started before the reset, or within 300 link cycles after it, may be cut.
