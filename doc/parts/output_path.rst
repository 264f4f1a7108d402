Output path
-----------

Tokens leave each engine through its six output rings, its frame mover and its frame FIFO. The rings and the mover run on the engine clock beside their engine. The frame FIFO crosses to the link domain, and the link reads whole frames from the four FIFOs. Every piece of per-slot state (ring pointers, frame counts, segment identity, frame index, cut and abort state) is in the engine domain, and the link keeps no state per slot.

We moved the per-slot state out of the link domain after release 2.0, whose 24 dual-clock rings and per-ring framer put about 16,000 cells into the link region and kept the link clock from closing (``runs/pnr-sweep-cdc3139.md``). This section supersedes the release 2.0 rings' link side, the framer's per-ring context, the ring interface and its stale-status rules, whose text is kept as superseded design in ``runs/output-rings-superseded-4551104.md``.

Rings
~~~~~

Each engine has one 512x72 single-clock memory split into six rings of 85 entries, one per slot. The write side keeps the packing of release 2.0. The loop's tokens and marks are registered on entry. Tokens are packed three to a tokens entry in a per-ring pack, a start mark becomes a start entry and an end mark an end entry, which first turns a partial pack into a tokens entry of one or two tokens. The write port serves pending entries one a cycle, starts first, then tokens entries, then ends, each kind round-robin over the rings, so a start waits only behind other starts and a full pack at most twelve cycles. A ring's own entries still leave in the order they arrived, because while a ring's end waits its next start waits for it.

``ring_room[r]`` is a register, high while ring ``r`` can take what one more turn of its slot can bring (a partial pack, an end and the next start) beside every entry already on its way (written, pending, packed, in the input register or granted). It is also low while ring ``r`` has an end entry pending or a mark on the loop's output or the rings' input, so the next segment's start never overtakes the end. Only a waiting end can cost a turn, the initial turn of the next segment.

A ring entry is one of three kinds:

============ ====== ========
Kind [71:70] Name   Fields
============ ====== ========
0            tokens count 1 to 3 in [69:68]; tokens in [19:0] (first), [39:20], [59:40]
1            start  link image number [3:0], segment [19:4], gx [26:20], gy [33:27], plane [35:34], first row [39:36], rows minus one [43:40], columns minus one [47:44]
2            end    result [1:0], error code [5:2]
============ ====== ========

A segment's entries are a start entry, its tokens entries and an end entry, and only its last tokens entry may hold fewer than three tokens. The write side cuts each ring into frames. A frame ends after its 28th full tokens entry (84 tokens) or after the segment's end entry. For each finished frame the ring records its entry count, its exact token count and whether it is the segment's last. The mover takes frames of a ring in order.

Frame mover
~~~~~~~~~~~

The mover keeps, per slot, the open segment's identity (from its start entry) and the index of its next frame, counted from 0 for the segment's first frame. It takes a finished frame from a ring only while its frame FIFO shows ``write_room``, and copies it one entry a cycle into the FIFO as one head entry and the frame's tokens entries. The rings are served round-robin by frame.

A full frame takes 29 FIFO writes and at most 30 cycles, so a mover moves at least 250 million tokens a second against the 90 million that its engine makes. When all six slots cut frames in the same cycles, the last waits about 175 cycles for its copy. Its ring then has at least 57 free entries, and its slot fills about 10 of them in that time.

An engine's ``output_pending`` is high while any of its rings holds a finished frame, while the mover copies a frame, and while any of its writes is in the pipeline to the FIFO. The number fence uses it (Control, Number fence).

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

Each engine has one ``frame_fifo`` of 1024 entries of 72 bits in four DP16KD, written on the engine clock and read on the link clock. Its block RAMs sit beside the link at the left, and the mover's writes reach them through engine-domain pipeline registers. The FIFO holds 34 data frames.

The write pointer that crosses to the link domain moves only with a frame's last entry, so the link never sees part of a frame. ``read_frame`` says that at least one whole frame is published and unread. The read side never uses the pointer difference for a length: the framer reads the head, takes ``n`` from it and reads exactly ``ceil(n / 3)`` further entries.

================== ===== ========= ========
Port               Width Direction Meaning
================== ===== ========= ========
``write_clock``    1     in        engine clock
``write_reset``    1     in        engine-domain reset
``write_valid``    1     in        one entry; never while ``write_flushing`` is high
``write_data``     72    in        head or tokens entry
``write_end``      1     in        the entry is its frame's last, which publishes the frame
``write_room``     1     out       registered; at least 64 entries free, counting every accepted write
``write_flushing`` 1     out       registered; a flush runs, and writes are dropped
``read_clock``     1     in        link clock
``read_reset``     1     in        link-domain reset
``read_frame``     1     out       registered; a whole published frame is unread
``read_enable``    1     in        take the next entry
``read_data``      72    out       the entry taken by ``read_enable`` two cycles earlier, from the block RAM's output register
``read_flushing``  1     out       registered; a flush runs, and ``read_frame`` is low
================== ===== ========= ========

``write_room`` lags a write by at most four engine cycles. The mover starts a frame only while it is high, and a frame has at most 29 entries, so the FIFO never overflows. ``read_frame`` lags a read by at most three link cycles, so the framer keeps a FIFO out of its choice for that long after the frame's last read.

Framer
~~~~~~

The framer chooses one of the four FIFOs per frame, round-robin among those showing ``read_frame``, while a replay slot is free. It reads the head, then the tokens entries one a cycle into the replay slot, writes the slot's header and tail fields from the head, and publishes the frame. The sequence number and the CRC are added as before. A frame of ``n`` tokens takes ``ceil(n / 3) + 1`` reads, so the framer keeps pace with a link that sends a data frame every 32 words.

Resets
~~~~~~

Each side of a frame FIFO takes the other side's reset through its reset crossing, and a reset of either side flushes both sides.

- **Engine-domain reset.** The rings, movers and FIFOs are flushed, so no frame that was unread at the reset is sent. The framer sees ``read_flushing`` rise, drops a frame that it has only partly read from that FIFO, and sends one reset frame (Link, Frames) behind every frame that it has published and ahead of every frame that it builds after the flush. Several FIFOs that flush in nearby cycles can give one or several reset frames. The receiver ends every open segment of the epoch at a reset frame. Control reports every open image aborted and fences every link image number, as before.
- **SDRAM purge.** ``ring_purge`` flushes the rings' unmoved entries and cuts every segment whose last frame has not reached the FIFO, as the flush of release 2.0 did. Segments that start while the purge is high are cut at their start. Each cut segment drops its later tokens and, at its end, the ring writes one abort frame (kind 2, no tokens, result 3, error code 0, the segment's identity and next frame index). Whole frames already in a FIFO are sent. Each abort frame gives its beat.
- **Link-domain reset.** The FIFOs and the replay buffer are flushed and the epoch advances. The engine side sees ``write_flushing`` rise, flushes its rings and cuts every open segment as for a purge, and each cut segment ends with an abort frame in the new epoch. Control marks every listed image with a segment handed out as touched and retires it aborted once its segments have ended, so a segment whose last frame was flushed leaves no image waiting. Segments of a touched image that are handed out after the reset reach the receiver as new segments of the new epoch, and the host sees the image aborted.

No port accepts a transfer while the logic behind it is in reset. ``write_room`` is low while ``write_flushing`` is high, and ``read_frame`` is low while ``read_flushing`` is high. Writes that reach the FIFO while it flushes are dropped, and a frame whose entries were partly dropped is never published.

Ports of the engine
~~~~~~~~~~~~~~~~~~~

The ring read side of release 2.0 (``frame_ready``, ``ring_level``, ``flushing``, ``read_enable``, ``read_slot``, ``read_data``) is gone. An engine drives its FIFO's write side and gives control one level.

================== ===== ========= ========
Port               Width Direction Meaning
================== ===== ========= ========
``ring_purge``     1     in        from control, as before
``frame_write``    1     out       to ``write_valid`` of the engine's frame FIFO
``frame_data``     72    out       to ``write_data``
``frame_end``      1     out       to ``write_end``
``frame_room``     1     in        from ``write_room``
``frame_flushing`` 1     in        from ``write_flushing``
``output_pending`` 1     out       registered; a finished frame waits in a ring or is being moved
================== ===== ========= ========

``link_core`` takes the four FIFOs' read sides (Link, Module ports), and ``decoder_core`` holds the FIFOs as ``frame_fifos[e].fifo``.
