Link tests
----------

Protocol models
~~~~~~~~~~~~~~~

``make model`` checks the link protocol with three Murphi models (rumur, C built with ``-O2 -mcx16``, 300 s a run), and each flawed variant in ``formal/Makefile`` must fail with the message named there. A run whose edit changes nothing fails.

- ``link_messages`` has the replay transmitter, the credit receiver, both lines and two segments of two frames, and checks storage, order, freeing and open segments, in four configurations: two link-domain resets with damaged and lost words and messages, one engine-domain reset with the same faults, both resets with lost messages only, and five link-domain resets on one segment.
- ``link_pipeline`` steps the framer, sender, sequence registers and receiver once a link cycle, with four-word data frames, a two-word last frame and one damaged word. A second run without the damaged word takes one FIFO flush in mid-frame, after which the framer drops its frame and builds a reset frame in the same slot.
- ``link_images`` has control's list, beat counts and number fence, the rings, frame FIFOs and beats, with stray beats and resets of every domain, but one listed image and no wait for a pending reset frame.

The states and times of each run are in ``runs/link-epoch-12f5c14.md``. No run has an engine-domain reset together with line faults and a link-domain reset, or two engine-domain resets, because such a run takes about 130 million states. Each counterexample is also a case in ``tests/cases/link`` for the Python model.

Link testbenches
~~~~~~~~~~~~~~~~

``make -C sim/link test`` runs ``tb_link`` in 23 settings, among them engine-domain resets, purges, link resets and fences, with mover models feeding the four frame FIFOs, a line model with delay and bit errors and a receiver model. It checks every segment's frames and beats, and asserts in every cycle that ``send_seq`` stays inside ``[ack_seq, top_seq]``, that the replay buffer holds at most 16 frames from ``beat_seq``, that the framer never fills the slot being sent, that an expired acknowledgement timer has frames outstanding and that the gearbox insert position stays below 56 bits. The basic run's frames match ``model/link.py`` bit for bit. Its planted faults must fail, and the fence answered early is a listed known failure.

``make -C sim/output_path test`` drives the rings of all four engines as the loop does, each engine's rings and mover feeding its own ``frame_fifo``, read by ``link_core`` and the receiver model or by a model of the framer's reads. It checks every frame against the segments written (kind, exact count, index, identity, result, error, tokens, zero payload past the last token), every FIFO entry in order, the port rules of the frame FIFO and ``output_pending``, the reset and abort frames after each kind of reset and the beats, and ``check_frames.py`` compares every run's frames bit for bit with ``model/link.py``. Its runs cover every segment length residue mod 3 and mod 84, six slots cutting frames together, a full FIFO, slow receivers, line errors, rates, resets of each domain, purges, block RAM primitives and planted faults. Known failures are listed with the only errors they may show. ``make -C sim/engine_io output_path`` runs one engine's rings and mover against a behavioural loop and frame FIFO, and checks every head and tokens entry, the frames of cut and purged segments, FIFO room, the first flushing cycle and ``output_pending``, with two purges in which every slot must end its segment within 3,000 cycles.
