# Output rings of release 2.0: link side, ring interface and framer (superseded)

This record keeps the design text of the output rings' link side as the specification gave it at 4551104, the head before the output path moved into the engine domain. The RTL it describes is that of cdc3139, which release 2.0 (c81682b) shipped in its earlier form at 4a59ba5. The specification's Output path section (rings, frame mover, frame FIFO, framer and resets) replaces every part below, so none of it is a rule of the design any more. It is kept for the run records that cite it: the ring budget and the 64-entry rings of design review row 12, the stale-status handling and flush windows of rows 34, 37, 38 and 40, and the link-clock attempts in `runs/pnr-sweep-cdc3139.md`, `runs/link-rings-ooc.md` and `runs/link-beat-port-c3c1601.md`.

The text is copied unchanged from the specification's reST.

## Output rings and ring flush (engine I/O part)

```rst

Output rings
~~~~~~~~~~~~

One 512x72 memory holds six rings of 64 entries, ring ``r`` at addresses ``64 r`` to ``64 r + 63``. It is four DP16KD in the 1024x18 mode, written on the engine clock through port A and read on the link clock through port B and its output register. Each ring has a 7-bit write pointer, a 7-bit read pointer and a 7-bit count of finished frames. The read pointer crosses to the engine side and the frame count to the link side as Gray codes, which is why a ring has a power-of-two size (design review, row 12).

The loop's tokens and marks are registered on entry. A token goes into its ring's pack (three 16x20 distributed RAMs addressed by bank and ring), and a pack of three tokens becomes a pending tokens entry while the ring switches to its other bank. An end mark turns a partial pack into a pending tokens entry with a count of 1 or 2 and then raises a pending end entry. A start mark raises a pending start entry, whose fields sit in an 8x48 distributed RAM.

The write port serves pending entries one a cycle, starts first, then tokens entries, then ends, each kind round-robin over the rings. A start therefore waits only behind other starts, and a full pack at most twelve cycles. A ring's own entries still leave in the order they arrived:

- while a ring's end waits, every tokens entry of that ring is older than its next start, so its tokens go before its end, and its start waits for the end;
- otherwise every tokens entry of a waiting start's ring is newer than the start, so the start goes first anyway.

The grant is registered, the entry is read from the RAMs and registered in the next cycle, and the memory is written in the cycle after. The write pointer's Gray copy changes on the edge that writes the entry, and the end count's one cycle later.

``ring_room[r]`` is high while ring ``r`` can take what one more turn of its slot can bring (a partial pack, an end and the next start). It is a register, high while the entries written, the pending tokens entry, a non-empty pack, a token in the input register, a grant in flight and a waiting start sum to at most 60 of 64. The extra entry covers a token on the loop's output in the cycle in which ``ring_room`` is formed, and the five one-bit terms are compared with the level through a table to keep a chain of adders out of the path. ``ring_room[r]`` is also low while ring ``r`` has an end entry pending or a mark on the loop's output or the rings' input, so the next segment's start never overtakes the end. Only a waiting end can cost a turn, the initial turn of the next segment.

The write side also cuts each ring's entries into frames by the frame rule of the ring interface. The length of each finished frame, 1 to 30 entries, is written to a 32x5 distributed RAM of its ring at the frame count, and the count moves a cycle later, so the link side never sees a count before its length and entries. A ring holds at most 32 finished frames, because every frame but a segment's empty last frame has two entries or more and such a frame follows one of 28 entries or more.

On the link side ``frame_ready``, ``ring_level``, the read port and ``flushing`` follow the ring interface (interface specification, Link). The ring counts a run's reads against the frame's length from its own ``ring_level`` register, then registers the end of the frame and moves its count of frames read. The link side keeps no count of unread entries, because the frame lengths bound every read.

Ring budget. A ring offers a frame at 30 entries at most. The framer serves the 24 rings in turn, so a ready ring waits behind at most 23 frames, 23 x 32 / 150 MHz = 4.9 us, plus under 0.07 us for the registered interface's status and settling. Its slot adds at most 15 M/s x 4.97 us = 75 tokens (25 entries) meanwhile, so the ring needs 30 + 25 = 55 entries plus the three that ``ring_room`` keeps free, which fits 64. The ring served last keeps its turn while it is ready, which can delay the others by at most two full frames, and this bound does not count that case.

====================== ========= ===================================================================
Port                   Direction Meaning
====================== ========= ===================================================================
``clock``              in        engine clock
``reset``              in        engine-domain reset
``token_valid``        in
``token_slot``         in        3 bits
``token``              in        20 bits
``mark_valid``         in        at most one token and one mark a cycle, for different slots
``mark_slot``          in        3 bits
``mark_kind``          in        1 start, 2 end; other kinds are ignored
``mark_data``          in        48 bits, the start or end entry's fields
``purge``              in        from control's ``ring_purge`` register; starts a flush and cuts segments while high
``ring_room``          out       6 bits, registered
``link_clock``         in        link clock
``link_reset``         in        link-domain reset
``frame_ready``        out       6 bits, a finished frame is held; registered
``ring_level``         out       6 x 7 bits, entries of the oldest finished frame, 1 to 30; registered
``read_enable``        in        registered on arrival
``read_slot``          in        3 bits, 0 to 5; registered on arrival
``read_data``          out       72 bits, the entry, three cycles after ``read_enable``; bit 67 set when it was not read
``flushing``           out       6 bits, all equal, high during the link side of a flush; registered
====================== ========= ===================================================================

Ring flush
~~~~~~~~~~

A reset of either the engine or the link domain flushes all six rings through ``flush_handshake``, the FIFO's four-phase sequence with the engine side leading. While it runs ``ring_room`` is low, and the link side behaves as the ring interface gives for ``flushing``. The rings and each slot reader take their own copy of the engine-domain reset (Engine, Boundary registers and reset), so the flush starts as the engine's reset input rises and the handshake lasts two cycles longer.

When the engine side sees a flush begin, it drops every pending entry and pack and marks each ring whose segment was open as cut. A cut ring drops its segment's later tokens and its end mark, and its next entry is the start of a new segment. A start that arrives during the flush is kept and written after it. The framer closes a cut segment with an abort frame.

A purge runs the same flush without a reset. The engine side registers ``purge`` and asks ``flush_handshake`` for one flush at its rise, after any flush already under way, because a start taken during that flush would otherwise survive. While ``purge`` stays high every start that arrives is cut at once, so its segment's tokens and end are dropped and nothing reaches a ring until ``purge`` falls. The framer closes those segments with abort frames. Control holds ``purge`` high for a whole SDRAM-domain abort, so slots facing a full ring with the link disabled get their turns and end their segments.

Each side also takes the other side's reset through a three-stage ``reset_sync`` inside ``flush_handshake``, with asynchronous assertion. It clears only ``ring_room`` on the engine side and ``frame_ready`` on the link side, so the rings refuse from the moment the far reset asserts. The pointers and the segment cut still take the flush levels, because the cut is formed in several engine-side registers that must agree on the cycle. The link side can therefore still read a ring for up to three link edges after an engine reset asserts, the last in the flush's first cycle, and for four when the bits of the flush level arrive apart (``skew_rings_fast_link``). The strict ring sweep ``rings_phases_strict`` checks for this and is listed as a known failure.

A link-domain reset alone never stalls the engine. Open segments decode on with their tokens dropped, and the rings come back empty within ``14 Te + 10 Tl`` (about 220 ns) of the reset's release.

```

## Link resets with rings (interface specification, Link)

```rst
Resets
~~~~~~

A link-domain reset flushes the replay buffer, the framer's state and, through the output rings' own handshake, every ring from both sides. The epoch advances, so the receiver ends every incomplete segment of the previous epoch when it adopts the new sync word. The transmitter starts again at sequence number 0.

When an engine-domain reset flushes a ring while the framer holds an open segment of that ring, the framer sends an abort frame for the segment. It learns of the flush from the ring's ``flushing`` bit (Ring interface).

An SDRAM-domain reset purges the rings. The control unit holds ``ring_purge`` high from the moment it sees the memory abort request until the request falls, and each engine's rings run one flush from its rise and drop every segment that starts while it is high. A slot that faces a full ring therefore gets its turns again, ends its segment and lets the abort's drain finish, even with the link disabled. The framer closes each segment cut by the purge with an abort frame, as after an engine-domain reset.

Each side of a ring also takes the other side's reset through a synchronizer with asynchronous assertion and synchronous release (``flush_handshake``), so ``ring_room`` falls as the link-domain reset asserts and ``frame_ready`` falls as the engine-domain reset asserts. Only these status outputs take it. The pointers and the segment cut still learn of the far reset through the flush levels, because the cut is formed in several engine-side registers that must see the same cycle.

```

## Transmitter pipeline with the framer's ring choice (interface specification, Link)

```rst
Transmitter pipeline
~~~~~~~~~~~~~~~~~~~~

The replay buffer holds a slot's token entries, not its words. Slot ``s`` keeps its entries at addresses ``32 s`` to ``32 s + 27`` of a 512 x 60 block RAM (two DP16KD), with the unused tokens of a short entry set to zero. The header and tail fields of the 16 slots, with each frame's payload word count ``P``, sit in a 16 x 81 distributed RAM beside it, and the identity and next frame index of each ring's open segment in a 32 x 56 distributed RAM. A 16 x 21 distributed RAM holds each slot's beat bit (last or abort frame), segment index and link image number for the acknowledged-segment stream.

The framer has a read side, which chooses a ring and reads its oldest finished frame, and a build side, which takes the entries as they arrive, writes the token entries to the replay slot and publishes the frame. The read side reads the next frame while the build side takes the one before, which hides the four-cycle round trip of a read.

The read side has five states:

=========== ==============================================================================================
State       Work
=========== ==============================================================================================
SELECT      take the ring chosen two cycles earlier, with its frame length, if its engine is not flushing, its status has settled and the slot it will fill is free; an abort waiting for a flushed ring goes first once no build is in flight
READ        read exactly the frame length, one entry a cycle, from the read-enable register
ABORT_READ  read the flushed ring's context and open bit through their registers
ABORT_CHECK go back to SELECT if the ring has no open segment
ABORT       write an abort frame for the ring's open segment and publish it
=========== ==============================================================================================

The build side has three states:

=========== ==============================================================================================
State       Work
=========== ==============================================================================================
IDLE        wait for a build that the read side has taken
BUILD       take the frame's entries as they arrive, four cycles after their reads, and write each token entry to the slot a cycle after it arrives
PUBLISH     advance ``build_seq`` and update the ring's context; the header and tail fields and ``P`` are written to the slot in the next cycle; the next build is loaded in the same cycle
=========== ==============================================================================================

At most two builds are in flight, one on the build side and one read or waiting. A build that is dropped (its entries were cut by a flush) publishes nothing, so the next build fills its slot. SELECT therefore needs both ``build_seq`` and the next slot free while one build is in flight.

The ring served last keeps its turn while it is ready, and a build otherwise takes the rings in order after it. Rings whose slots run in step reach their segments' ends together, and a plain round-robin would send their short last frames in runs that fill the replay window with few tokens. While the preferred ring settles (six cycles after a read) the framer builds a frame of the next ready ring and then returns to it.

The sender runs eight stages (A, B, X and C to G) and an output register:

- A chooses the word (frame word, training, sync or idle), starts frames and reads the replay buffer. A frame has ``P + 2`` words, with ``P`` from the slot's fields. Entry reads skip words 14 and 29, so that the gearbox never holds more than 112 bits, and the 28 reads end at word 28. A short frame reads a few entries past its own, which are not inserted.
- X registers the block RAM's output again in the fabric, because the block sits far from the gearbox, and moves the entry up by 4 bits on an odd fill. B holds the word's role. X also forms every word other than a payload word (header, tail, training, sync and idle) with its framing code, and the insert position.
- C merges entries into the gearbox and picks either its low 56 bits or the word formed in X, D registers the word, E forms its share of the CRC in two halves, F joins them and updates the CRC register, and G holds the word while the CRC register takes it.
- The output register puts the CRC into the tail and feeds ``link_phy``.

Frames go out word by word without gaps, and the next frame starts in the cycle after the previous tail in stage A. A word reaches the output register eight link cycles after stage A.

These decisions use values registered a cycle or more before:

- The ring choice is two cycles behind its input registers and counts the framer's reads from six cycles earlier. Every ring read in those six cycles is kept out of the choice and refused at SELECT, and the framer keeps a short history of the rings it read, because short builds follow each other within six cycles. The other stale cases are those of the table under Ring interface.
- The preferred set of the ring choice takes its abort, flush and settling bits a cycle late. An unsettled ring is still refused at SELECT, and a flushed ring's ``frame_ready`` is low while it flushes.
- The ring's open bit is read when the build side loads the build. The ring publishing in the same cycle is never the one loaded, because a ring settles for longer than the rest of its build takes.
- The framer's free-slot tests are registered. They count a frame published in the same cycle, and the sender never starts on the slot the framer fills next, because it lies outside ``[beat_seq, build_seq)``. The window is full exactly when ``build_seq`` and ``beat_seq`` agree in their low four bits and differ in their high four.
- The framer registers ``sending`` and ``sending_slot`` on arrival, so its free-slot test sees a frame start two cycles late. This is safe because a frame starts only on a slot from ``send_seq`` on, in a cycle that applies no message, so ``ack_seq`` and then ``beat_seq`` need at least two more cycles to pass that slot and free it in the window.
- The slot's header and tail fields are written a cycle after PUBLISH. The sender starts the frame no sooner than two cycles after ``build_seq`` passes it and reads the fields a cycle after the start.
- A credit message is checked in the two cycles before it is applied (distances from ``ack_seq`` and ``top_seq`` and the credit limit, then the window test). Only an applied message moves ``ack_seq``, ``top_seq`` only grows in between, and messages arrive more than 130 cycles apart. The pipeline model checks one cycle before applying, so it does not cover the second cycle.
- The first check cycle also tests whether the acknowledgement is ahead of ``send_seq`` and whether it equals ``rewound_at``. Neither moves in between, because the acknowledgement timeout does not fire while a message is checked or applied, and a start that takes ``send_seq`` up to the acknowledgement changes nothing. The unit testbench compares both tests with the direct ones at every applied message.
- The arithmetic conditions of a frame start (state ``RUN``, link enabled, a frame waiting, credit room, no message or timeout applied) are registered from the cycle before. A start never follows a start, because a frame has at least two words. A cycle that applies a message or timeout, or leaves ``RUN``, clears them for the next cycle, and a frame published in between only delays the start by a cycle.
- Stage A keeps the frame end as a flop (``a_busy``), set from ``word == P`` one word early, and decodes the next entry read a word early. ``P`` is read once the frame has started, so a two-word frame still sees it in time.
- The acknowledgement timeout fires without comparing ``ack_seq`` with ``top_seq``. The timer restarts whenever they meet, so an expired timer always has frames outstanding, which the unit testbench asserts in every cycle.
- The gearbox insert position is a rotation. A read adds 15 steps of 4 bits and a payload word takes 14, so the fill moves by one a read modulo 14, and the skipped words 14 and 29 keep the true fill below 14 steps. The fill depends only on the header and the reads, so it is followed in stage X, a stage ahead of the gearbox. Stage X applies the odd 4-bit step to the entry and registers the 8-bit step one-hot, so every gearbox bit is an OR of seven terms and the remaining bits, three LUT levels. The unit testbench checks every insert against the true fill.

```

## Number fence, link steps over 24 rings (interface specification, Link)

```rst
Number fence
^^^^^^^^^^^^

A link image number is 4 bits, so it comes round after 16 images. An image that leaves the control unit's list with beats still owed (reported aborted by an SDRAM-domain reset, or retired touched after a link-domain reset) can still have last frames in a ring or the replay buffer, and an engine-domain reset leaves the same for every listed image. Control fences such a number, every number after an engine-domain reset and at start-up, and hands out no fenced number until the link has answered a fence request raised after the number was fenced.

The request is a level from a control register, which the link synchronizes. The link answers in these steps:

1. It marks each of the 24 rings once ``frame_ready`` has been seen low, so every frame that was finished in a ring at the request has been taken by a build.
2. Once every ring is marked, it takes the count of builds in flight and the rings with an abort frame pending, and waits until those builds have been published or dropped and those abort frames published. The count is taken because a framer under full load is never idle. The test that both are clear is registered, and it still holds a cycle later, because in this step the counts only fall.
3. It takes ``build_seq`` a cycle later and waits until ``beat_seq`` reaches it, so every beat of a frame built until then has been taken. The compare is registered, and a match a cycle old still holds, because ``beat_seq`` never moves back.
4. It offers the answer on the beat port, with ``acked_fence`` set, and holds off a new run until the request falls.

The answer leaves through the beat port, behind every beat that it covers, so it reaches control after them through the same FIFO. A request that falls before step 4 ends the run, so an answer never covers frames built after an engine-domain reset that withdrew it. A link-domain reset ends the run as well, and the link starts again if the request is still high.

Control raises the request at least 64 engine cycles after the numbers it covers were fenced. Every segment of those images has ended by then or been cut by an engine-domain reset, and the time covers a segment's end from the done signal to a finished frame that the link sees: the ring's write arbiter (up to 12 cycles for a full pack), the memory write and frame cut (3 cycles) and the frame count's synchronizer and status registers (about 5 link cycles). Control keeps the request low for 16 engine cycles after an answer, so the link is idle again before the next request.

The answer waits until every ring has been seen without a finished frame. While the receiver holds the link back, a ring that always has a frame waiting delays the fence, and with it the next image that would take a fenced number, until decoding slows. Apart from one fence after start-up and after each engine-domain reset, which the first image's load waits for, no number is fenced in normal operation and the fence costs nothing.
```

## Ring interface and stale status (interface specification, Link)

```rst
Ring interface
~~~~~~~~~~~~~~

Every signal between the framer and a ring leaves a flip-flop and arrives at a flip-flop with at most one LUT between, because the rings and the framer are spread over a large part of the die. The rings cut their own frames on the write side and give the framer the length of each ring's oldest finished frame, so the framer reads a frame without looking at the entries' kinds.

Per engine, in the link domain:

================== ======== ========= =====================================================================
Signal             Width    Direction Meaning
================== ======== ========= =====================================================================
``frame_ready``    6        in        the ring holds a finished frame; registered
``ring_level``     6 x 7    in        entries of the ring's oldest finished frame, 1 to 30, zero when not ready; registered
``read_enable``    1        out       read the next entry of ring ``read_slot``; registered
``read_slot``      3        out       ring to read, 0 to 5; registered
``read_data``      72       in        the entry, three cycles after ``read_enable``; bit 67 set when it was not read
``flushing``       6        in        high while the link side of a ring flush is in progress; registered
================== ======== ========= =====================================================================

A frame ends after an end entry, or after its 28th token entry when that entry holds three tokens. A short 28th token entry is the segment's last, so its end entry joins the frame. A data frame is thus a start entry when it opens the segment and 28 full token entries, and a last frame is the rest of the segment with its end entry, 1 to 30 entries in all.

The rings and the framer keep to these rules:

- The framer reads a ring in runs of ``read_enable``, one run for exactly the ``ring_level`` entries that it took with the ring's ``frame_ready``, and leaves at least one idle cycle of ``read_enable`` between runs for the same engine. The ring counts a run's reads against the frame's length to move on to its next frame.
- The ring registers ``read_enable`` and ``read_slot`` and reads in the next cycle. The entry leaves the block RAM through its output register a cycle later and is on ``read_data`` in the cycle after that. The framer registers it once more, so it takes an entry four cycles after its read.
- ``frame_ready`` and ``ring_level`` count a read three cycles after it reaches the ring. The framer registers them, and its choice adds two more registers, so a choice counts the framer's reads from six cycles earlier.
- ``flushing[s]`` is high for at least one link cycle for every flush of ring ``s``, from the start of the link side of the flush until the ring is empty and usable again, and all six bits of an engine are equal. ``frame_ready[s]`` and ``ring_level[s]`` are low while it is high and for two cycles after, because a flush clears the frame count in several bits at once and the count crosses through a synchronizer and a register.
- A read that reaches the ring from the second cycle of a flush until two cycles after it, and every later read of the same run, is not made and returns bit 67 set, which is zero in every entry written, because the ring may have been cleared and the rest of the run would read a new frame's entries. The ring decides whether it may read a cycle ahead, so a read in the first cycle of the flush is still made. Its entry is whole, because the engine side clears the ring only after the link side's echo.
- After a flush, the first entry that the engine writes to the ring is a start entry. Entries of a segment cut by the flush are not written.

Every register on the way makes the framer's view of a ring old:

================================================ =================================================================================
Stale status                                     Handling
================================================ =================================================================================
the ring of a build still shows the frame just   The ring is kept out of the choice from the cycle the build is taken until six
read (status six cycles behind the reads)        cycles after its last read, and SELECT refuses it in that time. No other reads
                                                 take entries from a ring, so its next frame length is right when it is taken.
another ring's status a few cycles old           The ring can only have gained frames meanwhile, and its oldest frame's length
                                                 does not change until it is read, so the build reads exactly that frame.
a flush starts after the choice                  SELECT refuses every ring of an engine whose ``flushing`` arrived a cycle before
                                                 (the test is registered with the pick). A build taken before that has its reads
                                                 reach the ring within four cycles of the flush's start, so the ring drops them and
                                                 the rest of the run, all but a read in the flush's first cycle. The framer drops a
                                                 build in which any entry comes back with bit 67, without publishing or changing
                                                 the ring's context. A build whose only read came in that first cycle arrives whole
                                                 and is handled as in the next row.
a flush seen after the build's entries arrived   The entries were read before the flush and are whole, so the frame is published.
                                                 The flush then sets the ring's abort, and an abort frame closes the segment if it
                                                 is still open.
status formed before a flush, taken after it     Every ring of the engine is marked for an abort when its ``flushing`` arrives, the
                                                 choice leaves such rings out two cycles later, and SELECT still refuses them until
                                                 ``flushing`` falls. The ring returns to the choice only after its abort has been
                                                 handled, long after its status was formed again.
================================================ =================================================================================

The shortest flush holds ``flushing`` for about eight link cycles, while the cases above need five, so a flush never makes the framer publish an entry out of place, twice or not at all, or read past a write pointer. Entries of a build cut by the flush are dropped and the segment is closed by an abort frame.

```

## link_core ring ports (interface specification, Link, Module ports)

```rst
Module ports
~~~~~~~~~~~~

``link_core`` holds all link logic in the link domain:

=================== ========== ========= ==============================================================
Port                Width      Direction Meaning
=================== ========== ========= ==============================================================
``link_clock``      1          in        150 MHz
``link_reset``      1          in        link-domain reset, active high, asynchronous assert
``link_enable``     1          in        register bit from the bridge domain, synchronized inside; low holds the transmitter in training
``frame_ready``     4 x 6      in        ring interface, engine ``e`` in ``[e]``
``flushing``        4 x 6      in
``ring_level``      4 x 6 x 7  in
``read_enable``     4          out
``read_slot``       4 x 3      out
``read_data``       4 x 72     in
``tx_word``         56         out       to ``link_phy``
``tx_framing``      4          out       to ``link_phy``
``credit_sample``   1          in        from ``link_phy``
``acked_valid``     1          out       a last or abort frame has been acknowledged, or a fence request is answered; registered
``acked_fence``     1          out       the beat answers a fence request; registered
``acked_segment``   16         out       the frame's segment index, header bits 44:29; registered
``acked_image``     4          out       its link image number, header bits 28:25; registered
``acked_ready``     1          in        the beat is taken; may be held low at any beat
``fence_request``   1          in        engine-domain level, synchronized inside (Number fence)
``link_state``      2          out       0 training, 1 waiting for a credit message, 2 running
``link_trained``    1          out       ``link_state`` is 2
``link_epoch``      8          out
``link_counters``   96         out       tokens sent in new frames [31:0], frames resent [63:32], retrains [95:64]
=================== ========== ========= ==============================================================

The credit receiver, the framer, the sender and the acknowledged-segment logic each take their own registered copy of ``link_reset`` (``reset_copy``), and the link side of each engine's rings takes one more. Every copy asserts with ``link_reset`` and releases one cycle after it, so all link-domain blocks but the epoch counter leave reset in the same cycle, and nextpnr can place each copy beside its loads. The epoch counts on ``link_reset`` itself and has moved before the sender leaves reset.

``link_phy`` holds the I/O gearing. The top level makes the edge clock with ECLKSYNCB and the link clock with CLKDIVF and connects the pad ports straight to its LVDS25 ports.

```

## Ring crossings and flush handshake (specification, Clock crossings)

```rst
``flush_handshake`` is the four-phase flush that ``output_rings`` uses. ``dc_fifo`` holds the same logic inline, and it is described with the FIFO below. ``flush_handshake`` also starts a flush on ``write_purge`` without a reset, and gives each side the other side's reset through a three-stage ``reset_sync`` (``write_far_reset``, ``read_far_reset``). The rings use these only to clear ``ring_room`` and ``frame_ready``, and the pointers still take the flush levels alone.

A level crossing must reach the first synchronizer flop within one destination period, and the bits of a Gray pointer within one source period of each other, so that the destination samples the old or the new value of each step. The end counts of ``output_rings`` leave one engine cycle after the pointer step that covers their end entry and both reach the link within one link period, so the link never sees an end before its entry. A path into a block RAM port is not timed, and the pointers guarantee that a word is written at least two destination cycles before it can be read. The endpoint pattern matches the capturing flop in the netlist.

Ring write pointers     ``*.crossing[*].write_sync.stage[0]``  engine to link Gray code, ``sync_bit``    one link period; skew under
                                                                                                         one engine period
Ring end counts         ``*.crossing[*].end_sync.stage[0]``    engine to link Gray code, ``sync_bit``    one link period; skew under
                                                                                                         one engine period
Ring read pointers      ``*.crossing[*].read_sync.stage[0]``   link to engine Gray code, ``sync_bit``    one engine period; skew under
                                                                                                         one link period
Ring flush levels       ``*.flush.*_sync.stage[0]``            engine and     level, ``sync_bit``        one destination period
                                                               link, both
                                                               ways
Ring storage            block RAM read port                    engine to link written ahead of pointer   not a timed path
```

## Rings placed with the link (specification, Floorplan)

```rst
The output rings are placed with the link, not with their engines, because their read side runs on the 150 MHz link clock and exchanges signals with the framer every cycle, while their write side has the engine clock's 11.1 ns for the route from the engine. The region also takes the link's reset flop and its synchronizer from the clock block, because otherwise the reset net to the rings' flush logic runs across the die (``runs/floorplan-144ad5b.md``, run 13).
```

