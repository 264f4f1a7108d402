Output path
-----------

Tokens leave each engine through its six output rings, its frame mover and its frame FIFO. The rings and the mover run on the engine clock beside their engine. The frame FIFO crosses to the link domain, and the link reads whole frames from the four FIFOs. Every piece of per-slot state (ring addresses, frame records, segment identity, frame index, cut and abort state) is in the engine domain, and the link keeps no state per slot.

Rings
~~~~~

One 512x72 memory in two DP16KD holds an engine's six rings of 85 entries, ring ``r`` at addresses ``85 r`` to ``85 r + 84``, with a 9-bit write address that wraps inside the ring. It is read through the block's own address register, so an entry is out one cycle after its address. Tokens go three to a tokens entry through a per-ring pack, an end mark first turns a partial pack into a tokens entry of one or two tokens (with zero in the unused places), and the arbiter serves starts, then tokens entries, then ends, each round-robin over the rings, so a ring's own entries leave in the order they arrived.

============ ====== ========
Kind [71:70] Name   Fields
============ ====== ========
0            tokens count 1 to 3 in [69:68]; tokens in [19:0] (first), [39:20], [59:40]
1            start  link image number [3:0], segment [19:4], gx [26:20], gy [33:27], plane [35:34], first row [39:36], rows minus one [43:40], columns minus one [47:44]
2            end    result [1:0], error code [5:2], cut [6]
============ ====== ========

A frame ends after an end entry, or after its 28th tokens entry when that entry is full. One cycle after a frame's last entry is written, the ring writes a record of it into a 16-entry distributed RAM (entries 1 to 30, tokens 0 to 84, whether it starts or ends its segment, the end entry's cut flag, result and error) and moves its 5-bit frame count.

``ring_room[r]`` is a register, high while all of these hold:

- the ring's level (entries granted and not yet released by the mover) plus what one more turn can bring (a pending tokens entry, a non-empty pack, a token in the input register, an entry granted a cycle before, a pending start) is at most 81 of 85;
- the ring holds at most 9 finished frames;
- no end entry of the ring is pending and no mark for it is on the loop's output or in the input register;
- outside a purge, at most one segment of the ring owes its last or abort frame;
- no flush started in the last five cycles, and the engine-domain reset is low.

Frame mover
~~~~~~~~~~~

The mover keeps per slot the open segment's identity and its next frame index, and per ring a queue of two abort frames. For each ring it registers the next job from the ring's oldest record: an abort when one is queued and the FIFO has room, a skip when the frame was flushed or ends with a cut end entry (and, for a last frame, the abort queue has space), and otherwise a copy while the FIFO has room. Room is ``frame_room`` registered on entry with ``frame_flushing`` low. Jobs are taken round-robin over the rings, one at a time.

A copy reads the frame's start entry, or its first tokens entry twice when it has none, then its tokens entries one a cycle, so it writes ``1 + ceil(n / 3)`` FIFO entries in as many cycles. A skip or an abort takes one cycle, and the next job is loaded in the last read cycle of the one before. The first entry of a job becomes the head: the start entry's identity and index 0 when the frame has a start, otherwise the slot's kept identity and index, with kind 1 and the record's result and error for a last frame and kind 0 for a data frame. An abort head carries the queued identity and index, kind 2, no tokens, result 3 and error 0. The outputs ``frame_write``, ``frame_data`` and ``frame_end`` are registers three stages after the read address.

A job commits with its last entry. A copy sets the slot's identity to the head's and its index to the head's plus one, and releases the frame's entries to its ring. A skip releases the frame, takes a start's identity with index 0, and for a last frame queues an abort with the head's identity and index. An abort commit takes the abort off its queue. ``output_pending`` is a register, high from the cycle after any of these: a finished frame not yet committed, a queued abort, a job in the pipeline, a write in the output register. An end entry on its way through the write port (up to five cycles after the end mark) does not count, and control's 64-cycle ``FENCE_HOLD`` covers it.

Flushes
~~~~~~~

A purge (a rise of the registered ``ring_purge``) and a FIFO flush (a rise of the registered ``frame_flushing``) each start one flush.

- In the flush's first cycle the write port grants nothing, pending tokens entries and packs are dropped, every ring whose segment is open is cut, and a pending end entry gets its cut flag. A cut ring drops its segment's later tokens and still writes its end entry, with the cut flag.
- A start taken while the registered purge is high is cut at once, and its start entry is written, so its abort carries its identity with index 0.
- Four cycles later every entry granted before the flush is written and counted, and the mover marks every frame finished so far as flushed. It takes no job in those five cycles. A flushed frame is skipped, and a flushed last frame brings an abort.
- A copy or abort under way at a purge completes. At the rise of ``frame_flushing`` the mover abandons every copy and abort under way and writes nothing while it is high. ``frame_write`` and ``frame_end`` leave their registers through a gate with ``frame_flushing`` as it arrives, so the FIFO sees no write while it flushes. A copy cut short leaves its frame in the ring, where the flush marks it. Skips go on during a FIFO flush.

The frames of a segment follow these rules:

- A frame's index is the number of frames of its segment that the mover completed before it (all entries written with ``frame_flushing`` low), and an abort frame's index is that number at the abort.
- An abort frame is written for exactly these segments: one open on the ring side at a flush's first cycle (the second cycle after ``ring_purge`` or ``frame_flushing`` is first high), one whose start mark reaches the rings while the registered purge is high, and one that had ended without its last frame taken. For a purge a last frame is taken when its copy was loaded before the flush's first cycle, and for a FIFO flush when its copy completed before ``frame_flushing`` rose. A segment cut by a FIFO flush gets its abort after ``frame_flushing`` falls.
- Every other segment ends with exactly one last frame, no frame follows a segment's last or abort frame, and a data frame holds exactly 84 tokens.

Budgets
~~~~~~~

- Rate. Frames go back to back in 29 cycles, 84 / 29 x 90 MHz = 260.7 million tokens a second a mover, against 90 million from its engine.
- FIFO room. A job is chosen on room two cycles old, so at most 10 entries are not yet counted, and 10 plus a job's 29 is within the 64 that ``write_room`` keeps free.
- Six slots at once. The last of six frames finished together waits about 150 cycles, in which its slot adds at most 9 entries.
- Aborts. At most two segments of a ring owe a terminal frame at a flush, so the queue of two takes every flushed last frame without FIFO room, and a slot facing a full ring with the link held still gets its turns again during a purge.

Frame FIFO entries
~~~~~~~~~~~~~~~~~~

A frame in the FIFO is one head entry followed by ``ceil(n / 3)`` tokens entries, where ``n`` is the head's token count. A data frame therefore takes 29 entries, a last frame 1 to 29 and an abort frame one.

Head entry:

===== ===== ========
Bits  Width Field
===== ===== ========
47:0  48    segment identity, laid out as the start entry
49:48 2     kind: 0 data, 1 last, 2 abort (3 is never written)
56:50 7     token count ``n``, 0 to 84
64:57 8     frame index within the segment
66:65 2     segment result (last and abort frames; zero otherwise)
70:67 4     error code (last and abort frames; zero otherwise)
71    1     zero
===== ===== ========

A tokens entry holds token ``3k`` of the frame's ``k``-th tokens entry in bits 19:0, the next in 39:20 and the next in 59:40. Bits past the frame's last token and bits 71:60 are zero. The head carries every header and tail field of the link frame except the sequence number and the CRC, so the link copies fields and forms no count or index of its own.

Frame FIFO
~~~~~~~~~~

Each engine has one ``frame_fifo`` of 1024 entries of 72 bits in four DP16KD in the 1024x18 mode, written on the engine clock and read on the link clock through the block RAM's output register. The mover's writes pass two engine-domain registers, a carry stage between the engine and the link region and a ram stage beside the block RAMs at the left of the die. It holds 34 data frames.

The pointer that crosses to the link domain counts frames, not entries, because an entry pointer would move by up to 29 at a frame end. It moves by one in the cycle that a frame's last entry is written and crosses as an 11-bit Gray code, so the link never sees part of a frame. The read side keeps its own entry pointer, which crosses back as an 11-bit Gray code for ``write_room``, and counts the heads it has read. ``read_frame`` is high while the published frame count differs from the heads read. The read side never uses a pointer difference for a length. The framer reads the head, takes ``n`` from it, and reads exactly ``ceil(n / 3)`` tokens entries after it, none in the three cycles after the head read. The simulation model stops on a read in those cycles, a head read with no published frame unread and a write to a full FIFO.

================== ===== ========= ========
Port               Width Direction Meaning
================== ===== ========= ========
``write_clock``    1     in        engine clock
``write_reset``    1     in        engine-domain reset
``write_valid``    1     in        one entry; dropped while ``write_flushing`` is high
``write_data``     72    in        head or tokens entry
``write_end``      1     in        the entry is its frame's last, which publishes the frame
``write_room``     1     out       registered; at most 960 entries in use, counting an entry from its acceptance
``write_flushing`` 1     out       the flush handshake's busy level, registered once
``read_clock``     1     in        link clock
``read_reset``     1     in        link-domain reset
``read_frame``     1     out       registered; a whole published frame is unread
``read_enable``    1     in        take the next entry; never in the three cycles after a head read
``read_data``      72    out       the entry taken by ``read_enable`` two cycles earlier, from the block RAM's output register
``read_flushing``  1     out       registered; a flush runs, and ``read_frame`` is low
================== ===== ========= ========

``write_room`` lags a write by at most four engine cycles, and ``read_frame`` a read by at most three link cycles, so the framer keeps a FIFO out of its choice for that long after a frame's last read. A reset of one side reaches the other side's status outputs through the flush handshake: ``write_room`` falls within five engine cycles of a link-domain reset's assertion, and ``read_flushing`` rises within one engine cycle and five link cycles of an engine-domain reset's assertion. Frames read until then are whole and correct.

Framer
~~~~~~

The framer builds one frame at a time on its read side and finishes the one before on its build side, and keeps no state per slot.

- Its candidates are the FIFOs with ``read_frame`` high and ``read_flushing`` low, both registered, and its registered choice is round-robin from the FIFO after the one taken last.
- A build is taken in the cycle of the previous build's last tokens read, or when idle, while a replay slot is free, no reset frame is pending and no flush rise is seen. The head is read and registered two cycles later, and the tokens entries are read one a cycle from the fourth cycle.
- Each tokens entry is written to replay slot ``build_seq`` two cycles after its read. The build is published in the cycle after its last tokens entry arrives, or after its head for a frame without tokens, with the header and tail fields from the head a cycle later.

A full frame takes 32 link cycles from one head read to the next, the link's own frame time.

Resets
~~~~~~

Each side of a frame FIFO takes the other side's reset through its reset crossing, and a reset of either side flushes both sides.

- **Engine-domain reset.** The rings, movers and FIFOs are flushed, so no frame that was unread at the reset is sent, except one whose reading ends within about four link cycles of the reset, ahead of the reset frame. A build is dropped when the framer sees its FIFO's ``read_flushing`` high between its head read and its publication, and its reads stop a cycle later, after the flush has cleared the read pointer. A rise of any ``read_flushing`` sets a pending reset frame and stops new takes, and the reset frame (Link, Frames) is published once no build is in flight, a slot is free and four link cycles have passed since the last rise. The four FIFOs of one engine-domain reset normally give one reset frame. A flush under way when a link-domain reset is released gives none, and when the two resets meet (an engine reset during a link reset's flush, or a link reset within about 30 link cycles after it) the new epoch stands in for the reset frame. ``output_pending`` is low after the reset, and ``ring_room`` is low while it is high.
- **SDRAM purge.** ``ring_purge`` starts a flush of the rings, as above. Whole frames already in a FIFO are sent, and each abort frame gives its beat.
- **Link-domain reset.** The FIFOs and the replay buffer are flushed and the epoch may advance. The engine side flushes on the rise of ``frame_flushing``, and each cut segment ends with an abort frame in the new epoch. Control's part is in Control, Link acknowledgements.

``write_room`` is low while ``write_flushing`` is high, and ``read_frame`` is low while ``read_flushing`` is high. Writes that reach the FIFO while it flushes are dropped, and a frame whose entries were partly dropped is never published.

Ports of the engine
~~~~~~~~~~~~~~~~~~~

An engine drives its FIFO's write side and gives control one level. ``link_core`` takes the four FIFOs' read sides (Link, Module ports), and ``decoder_core`` holds the FIFOs as ``frame_fifos[e].fifo``.

================== ===== ========= ========
Port               Width Direction Meaning
================== ===== ========= ========
``ring_purge``     1     in        from control's register
``frame_write``    1     out       to ``write_valid``; a register gated by ``frame_flushing``
``frame_data``     72    out       registered, head or tokens entry
``frame_end``      1     out       the frame's last entry; gated likewise
``frame_room``     1     in        the FIFO's ``write_room``, registered on entry
``frame_flushing`` 1     in        the FIFO's ``write_flushing``
``output_pending`` 1     out       registered
================== ===== ========= ========
