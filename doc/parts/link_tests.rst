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

The models leave out time (timeouts fire at any moment), the frame length in the message model, resets and epochs in the pipeline model, which damages one word a run to stay within five minutes (``runs/link-models.md``), and two listed images sharing a number in the image model. None of them has the output path of the engine domain, its reset frame or the frame FIFOs. Each of the 15 variants in ``formal/Makefile`` changes one rule (the sync word's number, the epoch's echo and width, the slot and update stalls, the receiver's frame length, the timeouts, and the image model's segment check, number fence, fence drain and guard) and must fail with the error named there.

Each counterexample is also a case in ``tests/cases/link`` that the Python model runs with the specified rules and with the flawed one. The frame length rule is covered by the Python model's word receiver tests.

Link testbenches
~~~~~~~~~~~~~~~~

``make -C sim/link test`` runs ``tb_link`` in fourteen settings, with 24 ring models of release 2.0, a line model with delay and bit errors and a receiver model with the link's receiver rules. It checks every segment's frames and beats, and asserts in every cycle that ``send_seq`` stays inside ``[ack_seq, top_seq]``, that the replay buffer holds at most 16 frames from ``beat_seq``, that the framer never fills the slot being sent, that an expired acknowledgement timer has frames outstanding and that the gearbox insert position stays below 56 bits. The basic run's frames match ``model/link.py`` bit for bit. Its planted faults must fail, and the fence answered early is a listed known failure.

``make -C sim/link_rings test`` joins the release 2.0 ``output_rings`` of four engines to ``link_core`` with a behavioral loop, segment lengths around every multiple of 84 and drifting clocks near 90 and 150 MHz. It checks every frame's tokens, length and payload, and every segment exactly once, in 18 runs with slow receivers, credit pauses, line errors, stalls, full and sparse rates and one engine or link reset.
