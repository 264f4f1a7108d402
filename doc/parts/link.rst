Link
----

The transmitter reads whole frames from the four engines' frame FIFOs, keeps every frame in a replay buffer until the receiver acknowledges it, and sends the frames over 14 LVDS data pairs at 600 Mb/s, one 56-bit word a 150 MHz link cycle. A forwarded clock pair and a framing pair run beside the data, and a credit pair comes back with acknowledgements, free buffer space and resend requests.

Word and lane mapping
~~~~~~~~~~~~~~~~~~~~~

A word is sent in four beats of 14 bits. Beat ``b`` (0 first) carries word bits ``14b + 13`` to ``14b``, and data pair ``l`` carries bit ``14b + l`` in beat ``b``. The framing pair sends a 4-bit framing code in the same four beats, bit ``b`` in beat ``b``. The clock pair sends ``0101`` in every word, a 300 MHz clock whose edges are aligned with the data transitions, and the receiver centres its own sampling point.

======== ====== ========
Framing  Word   Meaning
======== ====== ========
``0001`` idle   training word or idle word
``0111`` header first word of a frame
``0011`` body   words 1 to 31 of a frame
``0101`` sync   the sync word that ends training
======== ====== ========

Bit 0 of every framing code is 1 and bit 3 is 0, so in idle and training the only 0-to-1 step on the framing pair is at the word boundary, where the receiver finds its word boundary during training.

Frames
~~~~~~

A frame is a header word, ``P = ceil(20 n / 56)`` payload words and a tail word, where ``n`` is the header's token count. It carries the tokens of exactly one segment. A segment's tokens go out in order, while frames of different segments interleave freely, and the next frame may start in the word after a tail.

============== ======= ========
Frame          Tokens  Words
============== ======= ========
data (kind 0)  84      32
last (kind 1)  0 to 83 ``2 + ceil(20 n / 56)``, 2 to 32
abort (kind 2) 0       2
reset (kind 3) 0       2
============== ======= ========

A segment whose token count is a multiple of 84 ends with a last frame of zero tokens. A segment has at most 16,384 tokens, 196 frames, so the 8-bit frame index never wraps.

Header word (word 0) and tail word (word ``P + 1``):

===== ===== ========
Bits  Width Field
===== ===== ========
1:0   2     kind: 0 data, 1 last frame of the segment, 2 abort, 3 reset
9:2   8     sequence number
16:10 7     token count ``n``, 0 to 84
24:17 8     frame index within the segment, from 0
28:25 4     link image number
44:29 16    segment index
51:45 7     group column ``gx``
55:52 4     first block row
===== ===== ========

===== ===== ========
Bits  Width Field
===== ===== ========
31:0  32    CRC-32
38:32 7     group row ``gy``
40:39 2     plane
44:41 4     block rows minus one
48:45 4     block columns minus one
50:49 2     segment result (last and abort frames; zero otherwise)
54:51 4     error code (last and abort frames; zero otherwise)
55    1     zero
===== ===== ========

Token ``i`` of the frame takes payload bits ``20i + 19`` to ``20i``, and payload bit ``p`` is bit ``p mod 56`` of word ``1 + p div 56``. Bits past the last token in the last payload word are zero.

The result is 0 OK, 1 group-end state mismatch, 2 decode error or 3 aborted, with the format's error code. An abort frame carries no tokens, result 3 and error code 0, and tells the receiver that the rest of the segment will not come. A reset frame is the header word ``3 | seq << 2`` and a tail word that holds only the CRC (``0x00000000000003`` and ``0x000000c7c5a44a`` for sequence number 0, ``0x0000000000029f`` and ``0x000000d02ab2bf`` for 0xA7). It ends every open segment of its epoch at the receiver and gives no beat (Output path, Resets).

The receiver learns a frame's length from its header alone and checks it against the framing codes:

- A frame whose header gives a token count above 84, a data frame of other than 84 tokens and an abort or reset frame with tokens are malformed and dropped like one with a bad CRC.
- A frame is dropped like one with a bad CRC when a header, sync or idle word arrives before its tail, or when the word after its tail is a body word.
- Body words outside a frame are dropped, and the next good frame, ahead of the expected number, asks for a resend.

The receiver must take a frame every second word.

CRC-32 has polynomial ``0x04C11DB7``, initial value ``0xFFFFFFFF``, no reflection and no final inversion. It covers every word of the frame in order, each from bit 0 to bit 55, with the CRC field taken as zero. The register shifts left, and each data bit is XORed into bit 31 before the feedback.

Training and sync word
~~~~~~~~~~~~~~~~~~~~~~

The transmitter trains after every link-domain reset and whenever credit messages stop for the credit timeout: 1,024 training words (6.8 us), one sync word, then idle words until a credit message is accepted. While ``link_enable`` is low the transmitter sends only idle words, and once it is set the link trains in the same way, with a sync word of the current epoch, a training that ``RETRAINS`` does not count. In the training word the even data pairs send ``0011`` and the odd pairs ``1100``, the word ``0xAA_AAAA_A555_5555``.

===== ===== ========
Bits  Width Field
===== ===== ========
23:0  24    marker ``0xC5A93E``
31:24 8     epoch
39:32 8     sequence number: the transmitter's top sequence number
47:40 8     zero
55:48 8     CRC-8 of bits 47:0
===== ===== ========

The CRC-8 has polynomial ``0x07``, initial value 0, and shifts in bits 0 to 47 in that order. A sync word with a bad CRC-8 or marker is ignored.

Credit messages
~~~~~~~~~~~~~~~

The credit pair is a 50 Mb/s asynchronous serial line that idles high. A message is 30 data bits in ten groups of a 0 bit and three data bits (data bit 0 first), 40 bit times, and the receiver starts one every 46 bit times (0.92 us). The transmitter samples three times a bit: twelve high samples mark the line idle, the next falling edge starts a message, and line bit ``k`` is sample ``3k + 1``. A message whose group bits are not all 0, whose CRC-8 is bad or whose free count is above 16 is dropped. The clock offset between the chips is assumed below 200 ppm.

===== ===== ========
Bits  Width Field
===== ===== ========
7:0   8     expected sequence number (acknowledgement)
12:8  5     free frames, 0 to 16
13    1     resend
21:14 8     epoch, as last adopted by the receiver
29:22 8     CRC-8 of bits 21:0 (as for the sync word)
===== ===== ========

Transmitter rules
~~~~~~~~~~~~~~~~~

Sequence numbers are 8 bits and wrap. The transmitter keeps four of them:

============= ========
Register      Meaning
============= ========
``ack_seq``   oldest unacknowledged frame
``send_seq``  next frame to send
``top_seq``   one past the highest frame sent
``build_seq`` next number for a new frame
============= ========

They satisfy ``ack_seq <= send_seq <= top_seq <= build_seq <= ack_seq + 16`` in the modulo-256 order that starts at ``ack_seq``. Frames ``ack_seq`` to ``build_seq - 1`` are in the replay buffer, in slot ``seq mod 16``.

- A credit message is accepted when its CRC-8 is good, its epoch equals the transmitter's epoch and its acknowledgement ``A`` lies in ``[ack_seq, top_seq]``. Any other message is ignored and does not restart the credit timeout.
- An accepted message sets ``ack_seq = A``, which frees the replay slots before ``A``, and sets the credit limit ``A + free``. If ``send_seq`` is behind ``A`` it moves to ``A``.
- A frame ``send_seq`` may start while ``send_seq`` is below the credit limit, which never decreases over the receiver's messages.
- A resend flag rewinds ``send_seq`` to ``A``, once for each value of ``A``. A second loss of the same frame is left to the acknowledgement timeout.
- When frames are outstanding (``ack_seq != top_seq``) and ``ack_seq`` has not moved for the acknowledgement timeout, ``send_seq`` rewinds to ``ack_seq``.
- When no message has been accepted for the credit timeout, the transmitter finishes the frame in progress and retrains, keeping the replay buffer and all four sequence numbers. Messages are ignored during training. After the sync word it waits for an accepted message and resumes from its acknowledgement.

Two stalls keep the pipeline in step with these rules, and the pipeline model fails without either. No frame starts in a cycle in which a credit message or the acknowledgement timeout writes ``send_seq``, because the sender's write of ``send_seq + 1`` could undo the move and send a freed slot. The framer does not fill slot ``build_seq mod 16`` while the sender is sending from it, because a second copy of a frame can still be in flight when the first copy's acknowledgement frees the slot, and the CRC formed on the way out would not catch the mixed frame.

Receiver rules
~~~~~~~~~~~~~~

The receiver holds 16 frames. It keeps an expected sequence number, a resend flag and the epoch it adopted last.

- A frame with a good CRC and the expected sequence number is stored, the expected number advances and the resend flag clears. A stored reset frame ends every incomplete segment of the current epoch. A reset frame with any other field set still does so, and the receiver model reports it as an error of the transmitter. A segment that a reset frame ended gets no further frame in that epoch, and a frame of its identity with index 0 opens a new segment.
- A frame with a bad CRC, or a good one numbered ahead of the expected number, is dropped and sets the resend flag.
- A good frame numbered up to 128 behind the expected number is a copy of a stored frame. It is dropped and leaves the resend flag alone.
- A sync word whose epoch differs from the receiver's is adopted: the receiver takes its epoch and sequence number, clears the resend flag and ends every incomplete segment of the previous epoch. A sync word of the receiver's own epoch leaves the expected number alone.
- When the forwarded clock stops for more than 1 us, the receiver forgets its epoch and drops every frame until it adopts the next sync word. It sends no credit messages while it has no epoch.
- A frame that arrives to a full buffer is dropped like a bad one.

Epoch
~~~~~

The epoch is 8 bits, kept through a link-domain reset and advanced at its release only if the transmitter has run (``link_state`` 2) in it. No frame of an epoch is sent before that, so after any number of resets a receiver that holds the epoch expects sequence number 0. Two sync words either side of a reset can carry the same epoch. Credit messages echo the receiver's epoch, and the transmitter ignores those of another epoch. After a configuration the receiver has lost the forwarded clock for milliseconds and adopts the first sync word whatever its epoch. A retrain on the credit timeout keeps the epoch, so the receiver keeps its expected number.

=============== ============== ========
Timeout         Link cycles    Reason
=============== ============== ========
acknowledgement 600 (4.0 us)   longest legal wait for an acknowledgement (2.2 us) plus one lost credit message (0.92 us)
credit          1,200 (8.0 us) 8.7 message periods, so a retrain needs eight messages lost in a row
=============== ============== ========

Resets
~~~~~~

A link-domain reset flushes the replay buffer, the framer's state and the four frame FIFOs, and the engines flush their rings and cut their open segments (Output path, Resets). The receiver ends every incomplete segment of the previous epoch when it adopts the new sync word. The transmitter starts again at sequence number 0.

The credit receiver, the framer, the sender and the acknowledged-segment logic each take a registered copy of ``link_reset``, so all link-domain blocks but the epoch counter leave reset in the same cycle. The epoch is updated on ``link_reset`` itself before the sender leaves reset.

Transmitter
~~~~~~~~~~~

The framer (Output path, Framer) fills replay slot ``build_seq``. The sender runs eight stages and an output register that puts the CRC into the tail, and frames go out word by word without gaps. The credit receiver checks a message over two registers before it is applied. The framer's free-slot tests count a frame published in the same cycle, and the sender never starts on the slot the framer fills next, because it lies outside ``[beat_seq, build_seq)``. The window is full exactly when ``build_seq`` and ``beat_seq`` agree in their low four bits and differ in their high four.

Acknowledged segments
~~~~~~~~~~~~~~~~~~~~~

The link reports each segment whose last or abort frame the receiver has acknowledged, so control can retire an image only when the receiver holds all of it. A fifth sequence number, ``beat_seq``, follows ``ack_seq`` one frame every two cycles and passes over data frames. At a last or abort frame it stops and offers a beat on ``acked_valid`` with the header's segment index on ``acked_segment`` and link image number on ``acked_image``, and it moves on when the beat is taken.

- Beats come in sequence order, one for each last or abort frame, and never before the credit message that acknowledges the frame has been applied.
- Back-pressure on ``acked_ready`` holds ``beat_seq``, from which the framer counts its replay window, so ``beat_seq <= ack_seq <= send_seq <= top_seq <= build_seq <= beat_seq + 16``, and a beat held for long stalls the framer. It does not delay ``ack_seq``, the credit limit or any rewind.
- A link-domain reset clears ``beat_seq`` with the other sequence numbers and drops a beat on offer, so frames of the earlier epoch never give a beat.

The port acts on registers a cycle old, which can only delay a beat, because ``ack_seq`` never moves back and a link-domain reset clears them all together. It passes the ``k`` frames of a message within ``3k`` cycles, 48 for a full window, against a credit loop of about 300 cycles.

The beat crosses to the engine domain as one 21-bit word:

==== ======= ========
Bits Field   Meaning
==== ======= ========
3:0  image   link image number, header bits 28:25
19:4 segment segment index, header bits 44:29
20   fence   1 for the answer to a fence request
==== ======= ========


Number fence
^^^^^^^^^^^^

A link image number is 4 bits, so it comes round after 16 images, and control fences a number that may still owe beats (Control, Number fence). The fence request is a level, which the link synchronizes and answers in these steps:

1. It marks each of the four frame FIFOs once it has been seen with ``read_frame`` low, so every frame that was whole in a FIFO at the request has been taken by a build.
2. Once every FIFO is marked, it takes the count of builds in flight and waits until those builds have been published or dropped and any pending reset frame has been published.
3. It takes ``build_seq`` a cycle later and waits until ``beat_seq`` reaches it, so every beat of a frame built until then has been taken.
4. It offers the answer on the beat port, with ``acked_fence`` set, and holds off a new run until the request falls.

A request that falls before step 4 ends the run, and so does a link-domain reset, after which a high request starts a new one.

Module ports
~~~~~~~~~~~~

``link_core`` holds all link logic in the link domain. Its ports are the four frame FIFOs' read sides (``frame_available``, ``frame_read``, ``frame_data``, ``frame_flushing``, one per engine), ``tx_word`` and ``tx_framing`` to ``link_phy``, ``credit_sample`` from it, the acknowledged-segment stream and ``fence_request`` of the unit interfaces, ``link_enable`` (a bridge-domain level), and ``link_state`` (0 training, 1 waiting for a credit message, 2 running), ``link_trained``, ``link_epoch`` and ``link_counters`` (tokens sent in new frames, frames resent, retrains).

``link_phy`` holds the I/O gearing (the 16 ODDRX2F, the credit input and its sampling register on ``link_clock``). Its ``phy_reset`` is the clock block's ``gearing_reset``, released with the link clock divider while the edge clock is stopped, and a link-domain reset does not reach it.

Budgets
~~~~~~~

From the end of a frame to its acknowledgement at the transmitter takes at most the receiver's CRC check and store (0.2 us, assumed), the wait for the next message (0.92 us), the message (0.8 us) and decoding (0.05 us), about 2.0 us. A full frame lasts 0.21 us, so full rate needs (2.0 + 0.21) / 0.21 = 11 frames in flight, which the receiver's 16 frames and the 16 replay slots cover. Short frames count as whole frames against both windows, and a slot is held from the start of its build until ``beat_seq`` passes it.
