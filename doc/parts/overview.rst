Design
------

The card takes compressed images from the host over a 32-bit synchronous FIFO bridge, stages each codestream in SDR SDRAM, decodes its segments in four entropy engines and sends the tokens over a source-synchronous LVDS link to the reconstruction chip. The device is the LFE5U-85F, speed grade 8, in the 756-ball package (CABGA756), with 83,640 LUT4s, 208 DP16KD block RAMs, 156 18x18 multipliers and four PLLs.

Decode of an image starts only once its whole codestream is in SDRAM, so an engine never waits on the host. The 32 MB part is one ring of codestream space, so the host can stay several images ahead.

======= =============== ========
Unit    Clock           Function
======= =============== ========
host    bridge, 100 MHz bridge protocol, host packets, registers, status log, flash window
sdram   sdram, 100 MHz  SDRAM controller, codestream ring, 25 burst readers, arbiter
control engine, 90 MHz  parser, segment scheduler, distribution decoder, table builder
engine  engine, 90 MHz  four engines of six slots: bit readers, loop, LZ77 windows, output rings, frame mover
link    link, 150 MHz   frame FIFO read sides, framing, CRC, replay, credits, training, 4:1 output gearing
======= =============== ========

Budgets
-------

Engine rate
~~~~~~~~~~~

Four engines at 90 MHz give 360 million turns a second. To send 340 million tokens a second, at least 94.4% of turns must emit a token, so about 23 of the 24 slots must be busy on average.

- LZ77 length and distance turns cost at most 2 in 66 turns (3.0%), because a copy is at least 64 values long.
- Each segment costs its initial and end turns and at least one idle turn, under 0.5% on dense images in 1,024-token segments, since its read is taken while the slot still decodes.
- Segment hand-over, table loads, fetch starvation and link back-pressure share the remaining 2.5%.

One slot decodes at most 15 million tokens a second (90 MHz / 6), and an image holds a bank in every engine that decodes one of its segments until that segment ends. An image of 22,272 tokens with one dense plane of 16,384 tokens holds its banks for 1.1 ms unsplit (about 162 million tokens a second). The encoder therefore cuts segments at 1,024 tokens, one block row of full blocks, so a bank is held for about 68 us and the limit rises to about 650 million tokens a second.

The engines keep 340 M tokens/s on an image that meets the condition of Control, Table builder (``B + L + t <= T / 340 M``), such as one of 24 groups or more at the encoder's cut, short segments included. All-zero images in segments of 80 to 256 tokens leave at 342.6 to 351.8 M, sparse 24-group images in 256-token segments at 349.6 and 350.3 M, and 128-token all-zero images alternating with 47-segment images at 348.9 and 349.3 M. Images of fewer than 48 segments are not queued (Control, Staging and assignment). Outside the condition, 160 x 128 images cut at 256 tokens leave at 348.5 and 354.2 M, and few-group images of about 25,000 tokens at 1.4 bits a token at the 1,024-token cut at 340.9 (shipping) and 340.8 M (upgrade). Other images outside the condition can be slower: 160 x 128 two-group images at the 1,024-token cut leave at 297.7 and 294.8 M (``runs/queue-bar-464ab55.md``).

Link rate
~~~~~~~~~

Fourteen lanes at 600 Mb/s carry 8.4 Gb/s, and 340 million tokens of 20 bits are 6.8 Gb/s (81%). A data frame of 32 words carries 84 tokens, so the link carries up to 150 MHz / 32 x 84 = 393.75 million tokens a second and is 86% busy at the target. With short last frames (Link, Frames), a plane of 256 all-zero blocks is 32 + 32 + 32 + 4 = 100 words (384 million tokens a second), and a 168-token plane 32 + 32 + 2 = 66 words (382 million).

The credit window sets a second bound when segments are very short. A slot of the receiver's buffer is held for about 276 link cycles (two credit message periods) in a window-limited run, so 16 frames must carry at least 2.267 x 276 / 16 = 39.1 tokens on average to reach 340 million tokens a second. For all-zero images the link's bound is 348 to 384 million tokens a second at sizes from 136 x 16,384 to 2,048 x 2,048 pixels, and about 139 million at 8 pixels tall (segments of 16 tokens).

An all-zero image 8 pixels tall (8.47 bits a token, outside the target) leaves at 111.9 M tokens/s, because each 32-entry staging refill waits behind the parser's 768-byte table read of the next image, so the slots idle for about 3 us every 32 segments (``runs/short-frames-40a7739.md``).

SDRAM and fetch
~~~~~~~~~~~~~~~

The part is 32 bits wide at 100 MHz, 400 MB/s at peak and 280 MB/s at the plan's 70% efficiency, against 90 MB/s written and 90 MB/s read. Reads are 128-byte bursts within one row, granted round-robin among the 24 slot readers and the control reader. The host writer is granted every third burst while it holds at least 128 bytes, at least 93 MB/s at 280 MB/s.

A slot uses at most 33 bits every sixth cycle, about 62 MB/s. A reader can wait behind 26 other bursts, about 10 us, in which it uses about 650 bytes, well inside its 2,048-byte FIFO with room for the burst in flight.

An image reserves ``ceil4(length)`` bytes at its start packet, and addresses wrap at 32 MB, so the ring has no unusable gap at its end. It holds four 8 MB codestreams, three complete ones besides the one being written.

Logic
~~~~~

The plan's estimate is about 49,000 LUTs (59%), 158 block RAMs (76%) and 8 multipliers. Each build's figures are in its run record.
