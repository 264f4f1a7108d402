Link
----

The link carries the engines' tokens to the reconstruction chip. The transmitter reads the 24 output rings, packs each ring's tokens into frames of one segment, keeps every frame in a replay buffer until the receiver acknowledges it, and sends the frames over 14 LVDS data pairs. A forwarded clock pair and a framing pair run beside the data. One credit pair comes back from the receiver and carries acknowledgements, free buffer space and resend requests.

The link runs on the 150 MHz link clock, which the top level takes from CLKDIVF of the 300 MHz edge clock. Every output pair is driven by an ODDRX2F, so each pair sends 4 bits per link cycle at 600 Mb/s and one link cycle moves one 56-bit word.

Word and lane mapping
~~~~~~~~~~~~~~~~~~~~~

A word is sent in four beats of 14 bits. Beat ``b`` (0 first) carries word bits ``14b + 13`` to ``14b``, and data pair ``l`` carries bit ``14b + l`` in beat ``b``. The framing pair sends a 4-bit framing code in the same four beats, bit ``b`` in beat ``b``. The clock pair sends ``0101`` in every word (high in beats 0 and 2), which is a 300 MHz clock whose edges are aligned with the data transitions. The receiver centres its own sampling point.

========== ============ ============================================================
Framing    Word         Meaning
========== ============ ============================================================
``0001``   idle         training word or idle word
``0111``   header       first word of a frame
``0011``   body         words 1 to 31 of a frame
``0101``   sync         the sync word that ends training
========== ============ ============================================================

Bit 0 of every framing code is 1 and bit 3 is 0, so in idle and training the only 0-to-1 step on the framing pair is at the word boundary, where the receiver finds its word boundary during training.

Frames
~~~~~~

A frame is a header word, ``P`` payload words and a tail word, where ``P = ceil(20 n / 56)`` and ``n`` is the header's token count. It carries the tokens of exactly one segment. A segment's tokens go out in order, while frames of different segments interleave freely. The transmitter may start the next frame in the word after a tail.

===================== ============ ===================================
Frame                 Tokens       Words
===================== ============ ===================================
data (kind 0)         84           32
last (kind 1)         0 to 83      ``2 + ceil(20 n / 56)``, 2 to 32
abort (kind 2)        0            2
reset (kind 3)        0            2
===================== ============ ===================================

Every data frame holds exactly 84 tokens and the last frame the remaining 0 to 83, so a segment whose token count is a multiple of 84 ends with a last frame of zero tokens. A segment has at most 16 x 16 x 64 = 16,384 tokens, which is 196 frames, so the 8-bit frame index never wraps. A replay slot holds 32 words, the longest frame, so replay slots, credits and sequence numbers count frames.

Header word (word 0):

======= ====== ==================================================================
Bits    Width  Field
======= ====== ==================================================================
1:0     2      kind: 0 data, 1 last frame of the segment, 2 abort, 3 reset
9:2     8      sequence number
16:10   7      token count ``n``, 0 to 84
24:17   8      frame index within the segment, from 0
28:25   4      link image number
44:29   16     segment index
51:45   7      group column ``gx``
55:52   4      first block row
======= ====== ==================================================================

Tail word (word ``P + 1``):

======= ====== ==================================================================
Bits    Width  Field
======= ====== ==================================================================
31:0    32     CRC-32
38:32   7      group row ``gy``
40:39   2      plane
44:41   4      block rows minus one
48:45   4      block columns minus one
50:49   2      segment result (last and abort frames; zero otherwise)
54:51   4      error code (last and abort frames; zero otherwise)
55      1      zero
======= ====== ==================================================================

Token ``i`` of the frame takes payload bits ``20i + 19`` to ``20i``, and payload bit ``p`` is bit ``p mod 56`` of word ``1 + p div 56``. Bits past the last token in the last payload word are zero. Each frame names its segment in full, so the receiver places the tokens without the codestream.

The result and error code come from the segment's end entry: result 0 OK, 1 group-end state mismatch, 2 decode error, 3 aborted, and the format's error code. An abort frame carries no tokens, result 3 and error code 0, and tells the receiver that the rest of the segment will not come. A reset frame carries no tokens and every other header and tail field zero. The link sends one after an engine-domain reset (Output path, Resets), and the receiver ends every open segment of its epoch as if each had received an abort frame. A reset frame gives no beat.

The receiver learns a frame's length from its header alone and checks it against the framing codes:

- A frame whose header gives a token count above 84, a data frame of other than 84 tokens and an abort or reset frame with tokens are malformed and dropped like one with a bad CRC.
- A frame is dropped like one with a bad CRC when a header, sync or idle word arrives before its tail, or when the word after its tail is a body word.
- Body words outside a frame are dropped. They follow a header that was lost or whose token count was damaged, and the next good frame is then ahead of the expected number and asks for a resend.

A damaged token count makes the receiver end a frame early or late, and the frame then fails its CRC or framing check. The next frame is found at its header code.

Frames can follow each other every second word, so the receiver must check a CRC, place a segment and take a buffer at that rate.

CRC
~~~

The CRC is CRC-32 with polynomial ``0x04C11DB7``, initial value ``0xFFFFFFFF``, no reflection and no final inversion. It covers every word of the frame in order (the header, the ``P`` payload words and the tail), each word from bit 0 to bit 55, with the CRC field (tail bits 31:0) taken as zero. The register shifts left, and each data bit is XORed into bit 31 before the feedback. The sender forms the CRC as the frame goes out, so a replayed frame carries the same CRC as its first copy. Over at most 1,792 bits the polynomial detects every error of up to four bits and every burst of up to 32 bits.

Training and sync word
~~~~~~~~~~~~~~~~~~~~~~

The transmitter trains after every link-domain reset and whenever credit messages stop for the credit timeout. Training is 1,024 training words (6.8 us), then one sync word, then idle words until a credit message is accepted.

In the training word, the even data pairs send ``0011`` and the odd pairs ``1100`` (bit ``b`` in beat ``b``), which is the word ``0xAA_AAAA_A555_5555``. Neighbouring pairs switch in opposite directions to keep the switching current flat.

Sync word:

======= ====== ==================================================================
Bits    Width  Field
======= ====== ==================================================================
23:0    24     marker ``0xC5A93E``
31:24   8      epoch
39:32   8      sequence number: the transmitter's top sequence number
47:40   8      zero
55:48   8      CRC-8 of bits 47:0
======= ====== ==================================================================

The CRC-8 has polynomial ``0x07``, initial value 0, and shifts in bits 0 to 47 in that order. A sync word with a bad CRC-8 or marker is ignored.

Credit messages
~~~~~~~~~~~~~~~

The credit pair runs at 50 Mb/s as an asynchronous serial line that idles high. A message is 30 data bits sent as ten groups of four line bits, each a 0 bit followed by three data bits (data bit 0 first). The line is therefore never high for more than three bits inside a message, and a message is 40 bit times long. The receiver starts a message every 46 bit times (0.92 us), which leaves at least six idle bits between messages, so a message is less than a microsecond old when the next one starts.

The transmitter samples the line once a link cycle, three samples a bit, after a two-flop synchronizer. Twelve high samples in a row (four bits) mark the line idle. The next falling edge starts a message, and line bit ``k`` is sample ``3k + 1`` after the edge. A message whose group bits are not all 0, whose CRC-8 is bad or whose free count is above 16 is dropped. A message cannot hold an idle run, so a receiver that starts sampling inside a message finds the next message start within one message. The clock offset between the two chips is assumed to be below 200 ppm, which moves the sampling point by 0.008 bit over a message.

======= ====== ==================================================================
Bits    Width  Field
======= ====== ==================================================================
7:0     8      expected sequence number (acknowledgement)
12:8    5      free frames, 0 to 16
13      1      resend
21:14   8      epoch, as last adopted by the receiver
29:22   8      CRC-8 of bits 21:0 (as for the sync word)
======= ====== ==================================================================

Transmitter rules
~~~~~~~~~~~~~~~~~

Sequence numbers are 8 bits and wrap. The transmitter keeps four of them:

=============== ====================================================================
Register        Meaning
=============== ====================================================================
``ack_seq``     oldest unacknowledged frame
``send_seq``    next frame to send
``top_seq``     one past the highest frame sent
``build_seq``   next number for a new frame
=============== ====================================================================

They satisfy ``ack_seq <= send_seq <= top_seq <= build_seq <= ack_seq + 16`` in the modulo-256 order that starts at ``ack_seq``. Frames ``ack_seq`` to ``build_seq - 1`` are in the replay buffer, in slot ``seq mod 16``.

- A credit message is accepted when its CRC-8 is good, its epoch equals the transmitter's epoch and its acknowledgement ``A`` lies in ``[ack_seq, top_seq]``. Any other message is ignored and does not restart the credit timeout.
- An accepted message sets ``ack_seq = A``, which frees the replay slots before ``A``, and sets the credit limit ``A + free``. If ``send_seq`` is behind ``A`` it moves to ``A``.
- ``A + free`` never decreases over the receiver's messages, because a frame that the receiver accepts moves ``A`` up by one as it takes a buffer. A frame ``send_seq`` may start while ``send_seq`` is below the credit limit.
- A resend flag rewinds ``send_seq`` to ``A``, once for each value of ``A``. Further resend flags with the same ``A`` are the same loss seen again and are ignored. A second loss of the same frame is covered by the acknowledgement timeout.
- When frames are outstanding (``ack_seq != top_seq``) and ``ack_seq`` has not moved for the acknowledgement timeout, ``send_seq`` rewinds to ``ack_seq``.
- When no message has been accepted for the credit timeout, the transmitter retrains. Retraining keeps the replay buffer and all four sequence numbers. A frame in progress is finished first. After the sync word the transmitter waits for an accepted message and resumes sending from its acknowledgement.
- Messages are ignored during training.

Two stalls keep the pipeline in step with these rules:

- No frame starts in a cycle in which a credit message or the acknowledgement timeout writes ``send_seq``. Otherwise the sender's write of ``send_seq + 1`` can undo a move up to a new acknowledgement and send a freed slot.
- The framer does not start a frame in slot ``build_seq mod 16`` while the sender is sending from that slot. A second copy of a frame can be in flight when the acknowledgement of its first copy frees the slot, and the CRC, formed on the way out, would not catch the mixed frame.

The pipeline model (verification notes, Link tests) fails without either stall.

Receiver rules
~~~~~~~~~~~~~~

The receiver holds 16 frames. It keeps an expected sequence number, a resend flag and the epoch it adopted last.

- A frame with a good CRC and the expected sequence number is stored, the expected number advances and the resend flag clears. A stored reset frame ends every incomplete segment of the current epoch.
- A frame with a bad CRC, or a good one numbered ahead of the expected number, is dropped and sets the resend flag.
- A good frame numbered up to 128 behind the expected number is a copy of a stored frame. It is dropped and leaves the resend flag alone, because otherwise every rewind would set the flag again with the copies already on their way.
- A sync word whose epoch differs from the receiver's is adopted: the receiver takes its epoch and sequence number, clears the resend flag and ends every incomplete segment of the previous epoch. A sync word of the receiver's own epoch leaves the expected number alone.
- When the forwarded clock stops for more than 1 us, the receiver forgets its epoch and drops every frame until it adopts the next sync word. It sends no credit messages while it has no epoch.
- A frame never arrives to a full buffer when the transmitter keeps to the credit limit. Should it happen, the frame is dropped like a bad one.

Epoch
~~~~~

The epoch is an 8-bit count of link-domain resets. Its register is not cleared by the reset. It is set to 0 at configuration and incremented as the reset is released, so two resets in quick succession still give two different epochs. Credit messages echo the receiver's epoch, and the transmitter ignores those of another epoch, because they acknowledge numbers of the old epoch.

A configuration of the FPGA starts the epoch at 0 again, which the receiver may still hold. The output pads are off for milliseconds while the FPGA configures, so the receiver loses the forwarded clock, forgets its epoch and adopts the first sync word whatever its epoch. Nothing is in flight on either line across a configuration.

A retrain on the credit timeout keeps the epoch, so the receiver keeps its expected number and the transmitter resumes from the receiver's acknowledgement. Taking the sync word's number instead would lose or repeat frames (the ``sync-takes-next`` and ``sync-takes-oldest`` variants of the link protocol models in the verification notes).

Timeouts
~~~~~~~~

=================== ============== ===================================================================
Timeout             Link cycles    Reason
=================== ============== ===================================================================
acknowledgement     600 (4.0 us)   longest legal wait for an acknowledgement (2.2 us) plus one lost credit message (0.92 us)
credit              1,200 (8.0 us) 8.7 message periods, so a retrain needs eight messages lost in a row
=================== ============== ===================================================================

Resets
~~~~~~

A link-domain reset flushes the replay buffer, the framer's state and, through the output rings' own handshake, every ring from both sides. The epoch advances, so the receiver ends every incomplete segment of the previous epoch when it adopts the new sync word. The transmitter starts again at sequence number 0.

When an engine-domain reset flushes a ring while the framer holds an open segment of that ring, the framer sends an abort frame for the segment. It learns of the flush from the ring's ``flushing`` bit (Ring interface).

An SDRAM-domain reset purges the rings. The control unit holds ``ring_purge`` high from the moment it sees the memory abort request until the request falls, and each engine's rings run one flush from its rise and drop every segment that starts while it is high. A slot that faces a full ring therefore gets its turns again, ends its segment and lets the abort's drain finish, even with the link disabled. The framer closes each segment cut by the purge with an abort frame, as after an engine-domain reset.

Each side of a ring also takes the other side's reset through a synchronizer with asynchronous assertion and synchronous release (``flush_handshake``), so ``ring_room`` falls as the link-domain reset asserts and ``frame_ready`` falls as the engine-domain reset asserts. Only these status outputs take it. The pointers and the segment cut still learn of the far reset through the flush levels, because the cut is formed in several engine-side registers that must see the same cycle.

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

Acknowledged segments
~~~~~~~~~~~~~~~~~~~~~

The control unit retires an image only when the receiver holds every segment of it, so the link reports each segment whose last or abort frame the receiver has acknowledged. A fifth sequence number, ``beat_seq``, follows ``ack_seq`` one frame every two cycles and passes over data frames. At a last or abort frame it stops and offers a beat on ``acked_valid`` with the header's segment index on ``acked_segment`` and link image number on ``acked_image``, and it moves on when the beat is taken. The pair names exactly one segment of one use of the number, so control counts a beat only for a segment that the image holding the number has handed out.

- Beats come in sequence order, one for each last or abort frame, and never before the credit message that acknowledges the frame has been applied.
- Back-pressure on ``acked_ready`` does not delay ``ack_seq``, the credit limit or any rewind. It holds ``beat_seq``, from which the framer counts its replay window, so ``beat_seq <= ack_seq <= send_seq <= top_seq <= build_seq <= beat_seq + 16``. A beat held for long stalls the framer.
- A link-domain reset clears ``beat_seq`` with the other sequence numbers and drops a beat on offer, so frames of the earlier epoch never give a beat.
- With ``acked_ready`` high, the first beat of an acknowledgement is offered three cycles after ``ack_seq`` moves. Each data frame before it in the same acknowledgement costs two cycles, and each earlier beat three.

The port acts on registers only, because the sender, the beat memory and the port are placed apart along the left edge. ``ack_seq`` is copied into a register beside the port (``ack_copy``), and the test ``beat_seq != ack_copy`` and the beat memory entry of slot ``beat_seq`` are registered every cycle. Both are a cycle old when used, so after ``beat_seq`` moves the port waits one cycle before it acts again. An old test can only delay a beat, because of two facts:

- ``ack_seq`` never moves back. The sender applies only an acknowledgement inside ``[ack_seq, top_seq]``.
- The only other way ``ack_seq`` changes is a link-domain reset, which clears ``ack_seq``, ``ack_copy``, ``beat_seq`` and the registered test together. The sender and the beat port take their reset copies from the same ``link_reset``, and every copy asserts with it and releases in the same cycle (Resets), so no cycle sees a new ``ack_seq`` against an old ``beat_seq``.

The entry is read again every cycle, and the port uses it only once the frame has been acknowledged, long after its fields were written a cycle after PUBLISH, so it is always the current frame's entry.

A data frame takes 32 words on the line and two cycles at the port. A last or abort frame takes at least two words and, with ``acked_ready`` high, three cycles. The port therefore passes the ``k`` frames of a message within ``3k`` cycles, 48 for a full window, against a credit loop of about 300 cycles, and only a run of two-word last or abort frames can leave it behind the line for a while.

The beat crosses to the engine domain as one 21-bit word:

======= ======= =====================================================
Bits    Field   Meaning
======= ======= =====================================================
3:0     image   link image number, header bits 28:25
19:4    segment segment index, header bits 44:29
20      fence   1 for the answer to a fence request
======= ======= =====================================================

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

=================== ========== ========= ==============================================================
Port                Width      Direction Meaning
=================== ========== ========= ==============================================================
``edge_clock``      1          in        300 MHz from ECLKSYNCB
``link_clock``      1          in        150 MHz from CLKDIVF
``phy_reset``       1          in        ODDRX2F reset, active high, ``gearing_reset`` of the clock block
``tx_word``         56         in
``tx_framing``      4          in
``credit_pad``      1          in        credit pair, LVDS25 input
``data_pad``        14         out       data pairs, LVDS25
``clock_pad``       1          out       forwarded clock pair
``framing_pad``     1          out       framing pair
``credit_sample``   1          out       credit pad registered on ``link_clock``
=================== ========== ========= ==============================================================

``phy_reset`` is released with the link clock divider while the edge clock is stopped, and a link-domain reset does not reach it (decoder specification, Edge clock start-up).

Budgets
~~~~~~~

The link rate and the credit window's bound on short segments are derived in the decoder specification (Budgets, Link rate). The framer reads a full frame in 29 cycles (30 with a start entry) while the build side publishes the frame before, so it keeps ahead of the link's 32 words.

Credit loop. From the end of a frame to its acknowledgement at the transmitter takes at most the receiver's CRC check and store (0.2 us, assumed), the wait for the next message (0.92 us), the message (0.8 us) and decoding (0.05 us), about 2.0 us. A full frame lasts 0.21 us, so full rate needs (2.0 + 0.21) / 0.21 = 11 frames in flight, which the receiver's 16 frames and the 16 replay slots cover.

Short frames count as whole frames against both windows. A slot is held from the start of its build until the acknowledgement moves ``beat_seq`` past it, which with the testbench receiver's timing is about two message periods. The windows are the specification's and stay at 16 frames.

Skew. The pair budgets against the forwarded clock are derived in the decoder specification under Link pair skew.
