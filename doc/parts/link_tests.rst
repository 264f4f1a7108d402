Link tests
----------

Protocol models
~~~~~~~~~~~~~~~

The link rules are model-checked with rumur, and ``make model`` runs three models and the rule variants that must fail. The models check the receiver buffer (no frame arrives to a full buffer), the replay buffer (a frame is freed only after the receiver stored it, and a slot is never filled while it is sent), data and order (each stored frame is the next one built, never twice, and a frame is skipped only when a reset discarded it) and progress (no deadlock, and from every state all frames can still be delivered).

.. list-table::
   :header-rows: 1

   * - Model
     - Contents
     - Size
   * - ``link_messages``
     - transmitter and receiver rules, the frame line and the credit line, damaged or lost words, lost messages, timeouts at any time, two resets, each a link-domain reset or a configuration
     - 2 replay slots, 2 receiver frames, 4 frames, numbers modulo 5 from 3, epoch modulo 4, 2 words and 2 messages in flight
   * - ``link_pipeline``
     - one rule firing per link cycle: framer fill and publish with the registered free-slot test, sender with back-to-back frames and the frame length read from the slot, messages checked a cycle before they are applied, sequence update, timeouts, word-by-word receiver that counts to the header's length, a damaged word
     - 2 slots, 2 receiver frames, 3 frames (two data frames of 4 words and a last frame of 2), numbers modulo 6 from 4, 1 training word, 1 damaged word
   * - ``link_images``
     - control's image list with link image numbers, segment hand-out, beat counts and the number fence, engine slots, output rings, the framer's beats in order, the link's fence answer, stray beats, link-domain, engine-domain and SDRAM-domain resets with the purge
     - 4 images, 2 numbers, a list of 1, 2 segments an image, 2 slots, 3 frames in the rings, 3 beats in flight, 3 resets, 1 stray beat

The models leave out time (timeouts fire at any moment), the frame length in the message model, resets and epochs in the pipeline model, which damages one word a run to stay within five minutes (``runs/link-models.md``), and two listed images sharing a number in the image model. None of them has the output path of the engine domain, its reset frame or the frame FIFOs. Each variant below changes one rule and must give the error shown.

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Error
   * - ``sync-takes-next``
     - receiver takes every sync word, number top_seq
     - frame freed before the receiver accepted it
   * - ``sync-takes-oldest``
     - receiver takes every sync word, number ack_seq
     - frame accepted twice
   * - ``no-epoch-echo``
     - transmitter uses messages of another epoch
     - acknowledgement outside the window
   * - ``toggling-epoch``
     - epoch of one bit
     - acknowledgement outside the window
   * - ``no-slot-stall``
     - framer may fill the slot being sent (5-word data frames, 3-word last frame)
     - framer fills the slot being sent
   * - ``no-slot-stall-length``
     - the same with 7-word data frames and a 2-word last frame
     - frame length disagrees with its header
   * - ``no-update-stall``
     - frame may start while send_seq is written
     - window invariant
   * - ``fixed-length-receiver``
     - receiver takes every frame as a data frame
     - frame length disagrees with its header
   * - ``damaged-length-reached``
     - misframing after a damaged header is an error
     - misframing reached
   * - ``no-timeouts``
     - no acknowledgement or credit timeout
     - deadlock
   * - ``no-running-timeouts``
     - no acknowledgement timeout, no retrain while running
     - liveness
   * - ``images-no-segment-check``
     - a beat counts on its number alone
     - image done before all its segments were acknowledged
   * - ``images-no-fence``
     - a number is handed out again at once
     - beat of an earlier image counted
   * - ``images-early-answer``
     - the link answers a fence without draining the rings
     - beat of an earlier image counted
   * - ``images-short-hold``
     - the request rises again while an earlier answer is in flight
     - answer of an earlier fence request taken

Each counterexample is also a case in ``tests/cases/link`` that the Python model runs with the specified rules and with the flawed one. The frame length rule is covered by the Python model's word receiver tests.

Link testbenches
~~~~~~~~~~~~~~~~

``make -C sim/link test`` runs ``tb_link`` in fourteen settings, with 24 ring models of release 2.0, a line model with delay and bit errors and a receiver model with the link's receiver rules. It checks every segment's frames and beats, and asserts in every cycle that ``send_seq`` stays inside ``[ack_seq, top_seq]``, that the replay buffer holds at most 16 frames from ``beat_seq``, that the framer never fills the slot being sent, that an expired acknowledgement timer has frames outstanding and that the gearbox insert position stays below 56 bits. The basic run's frames match ``model/link.py`` bit for bit. Its planted faults must fail, and the fence answered early is a listed known failure.

``make -C sim/link_rings test`` joins the release 2.0 ``output_rings`` of four engines to ``link_core`` with a behavioral loop, segment lengths around every multiple of 84 and drifting clocks near 90 and 150 MHz. It checks every frame's tokens, length and payload, and every segment exactly once, in 18 runs with slow receivers, credit pauses, line errors, stalls, full and sparse rates and one engine or link reset.
