Unit interfaces
===============

The boundaries between the RTL units let each unit be built and tested on its own. Units own their folders under ``rtl/``. A crossing FIFO is placed in the unit on its read side unless stated otherwise, and its write port is brought out on that unit's boundary with the writing domain's clock.

Every stream uses a valid/ready handshake. The source holds the beat stable until it moves and never waits for ready before asserting valid. A sink may drop ready at any beat. No port accepts a transfer while the logic behind it is in reset (its ready is low).

Clock domains and library
-------------------------

The units run in the bridge (``host``), sdram (``sdram``), engine (``control``, ``engine``) and link (``link``) domains, each with its own reset ``<domain>_reset``.

Host to SDRAM: image data
-------------------------

A ``dc_fifo`` of 34-bit words in the ``sdram`` unit, written in the bridge domain.

===== ========
Bits  Field
===== ========
33:32 kind: 0 data word, 1 image start, 2 image abort
31:0  data word (bytes in address order, byte 0 in bits 7:0); for an image start, bits 23:0 are the codestream length in bytes and bits 31:24 zero; for an image abort, bits 15:0 are the image number (``0xFFFF`` for none), and with bit 24 set the word is a re-base word whose bits 21:16 load the ring's count of image starts
===== ========

An image start is followed by a second word of kind 1 with the host's 16-bit image number in bits 15:0.

``sdram`` also gives ``host`` two sdram-domain levels, ``memory_ready`` (ring initialized and memory abort acknowledged) and ``ring_status`` (bits 25:0 free bytes, 31:26 image starts seen modulo 64). ``host`` gives the top level ``soft_reset`` (bridge, sdram, engine, link) and the link ``link_enable``, all bridge-domain levels.

Status events to the host
-------------------------

The ``sdram`` and ``control`` units each send 36-bit status events to the ``host`` unit through a ``dc_fifo`` in the ``host`` unit.

===== ========
Bits  Field
===== ========
35:32 event: 1 stored, 2 refused, 3 aborted, 4 opened, 5 done, 6 released
31:16 host image number
15:0  payload: error mask for done and aborted, zero otherwise
===== ========

``control`` sends opened, done and aborted, and ``sdram`` stored, refused, aborted and released.

SDRAM and engine domains
------------------------

Complete images
~~~~~~~~~~~~~~~

A ``dc_fifo`` of 64-bit words in the ``control`` unit, written by ``sdram`` in ring order when an image's last byte is in SDRAM: bits 24:0 the image's base byte address, bits 47:25 its length in bytes modulo 2^23 (0 stands for 8,388,608, since an image is never empty), bits 63:48 the host image number.

Image release
~~~~~~~~~~~~~

A ``handshake`` in the ``sdram`` unit, whose source side (``release_valid``, ``release_ready``, ``release_base``) ``control`` drives, carries the base address of an image whose bytes are no longer needed. ``sdram`` frees ring space in ring order.

Read requests
~~~~~~~~~~~~~

A ``dc_fifo`` of 64-bit words in the ``sdram`` unit, written by ``control``: bits 4:0 the reader (0 to 23 are engine slots, numbered ``6 x engine + slot``; 24 is the control reader), bits 29:5 the byte address (a multiple of 4), bits 47:30 the length in bytes minus one (1 to 262,144 bytes), bits 63:48 zero. Each reader keeps a queue of two requests and serves them in order.

Fetch words
~~~~~~~~~~~

Each reader delivers into its own 512x36 ``dc_fifo``. The 24 slot FIFOs are in the ``engine`` unit and the control reader's FIFO is in the ``control`` unit. A word is:

===== ========
Bits  Field
===== ========
31:0  data, byte 0 of the word in bits 7:0
33:32 valid bytes minus one; only the last word of a request may hold fewer than 4
34    last word of the request
35    zero
===== ========

Each FIFO exports ``write_free`` in the sdram domain for the readers' burst rule (SDRAM, Readers and arbitration).

Resets across the boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~

An engine-domain reset is carried to the SDRAM domain as a four-phase abort request (``engine_abort_request`` and ``engine_abort_ack``), raised by ``control`` from reset until acknowledged (SDRAM, Resets). ``control`` sends no read request before the acknowledgement.

An SDRAM-domain reset is carried to the engine domain the same way (``memory_abort_request`` and ``memory_abort_ack``, raised by ``sdram``, acknowledged as Control, Status and resets gives). ``sdram`` accepts no host data and sends no complete image before the acknowledgement. The engine has no abort input of its own, because its slot readers report the flush of their FIFOs.

Control to engine (engine domain)
---------------------------------

Table writes
~~~~~~~~~~~~

One write port, shared by the four engines, from the table builder. The image settings word is written at address 0.

================= ===== ========
Signal            Width Meaning
================= ===== ========
``table_write``   4     write strobe, one bit per engine (several engines may be written at once)
``table_bank``    4     bank, one bit per engine, so engines written together may use different banks
``table_select``  2     0 alias entry, 1 cluster map, 2 cluster settings, 3 image settings
``table_address`` 12    alias: ``64 x cluster + bucket``; cluster map: context in bits 8:0, profile in bit 9; cluster settings: cluster
``table_data``    36    alias: the 36-bit entry of the format; cluster map: cluster in bits 5:0; cluster settings: ``split_exponent`` 4:0, ``msb_in_token`` 7:5, ``lsb_in_token`` 10:8; image settings: LZ77 enable 0, ``min_symbol`` 6:1, length configuration 17:7, planes 19:18, link image number 23:20, profile 24
================= ===== ========

A bank is written only while no slot of that engine holds a segment of that bank. ``control`` keeps the bank ownership. The profile bits are zero in the shipping build.

Segment assignment
~~~~~~~~~~~~~~~~~~

A stream from ``control``. The fields are one bus shared by the four engines, and only ``assign_valid`` and ``assign_ready`` are per engine.

==================== ===== ========
Signal               Width Meaning
==================== ===== ========
``assign_valid``     1
``assign_ready``     1     the engine's register slice can take the beat
``assign_slot``      3     0 to 5
``assign_bank``      1
``assign_tag``       3     control's in-flight image index, returned at the end
``assign_segment``   16    segment index in the table
``assign_gx``        7
``assign_gy``        7
``assign_plane``     2
``assign_first_row`` 4
``assign_rows``      4     block rows minus one
``assign_columns``   4     block columns minus one
``assign_size``      18    segment bytes minus one, not an engine port (the reader finds the end from the last-word flag)
==================== ===== ========

``control`` issues the slot's read request in the same cycle as the assignment. It addresses a slot that ``slot_busy[5:0]`` shows free and that holds no segment of ours, or one that holds one, for its next segment (specification, Engine, Boundary registers and reset).

Segment end
~~~~~~~~~~~

Per engine, a stream to ``control``: ``done_valid``, ``done_ready``, ``done_slot`` (3), ``done_bank`` (1), ``done_tag`` (3), ``done_result`` (2: 0 OK, 1 group-end mismatch, 2 error, 3 aborted), ``done_code`` (4, the format's error code). A slot is free again once its done beat has moved and it has discarded its FIFO up to the segment's last word. ``control`` keeps its own record of each slot's tag and bank and does not use ``done_bank`` and ``done_tag``.

Link to control
~~~~~~~~~~~~~~~

``control`` takes ``link_clock``, ``link_reset`` and the acknowledged-segment stream of ``link_core`` into a FIFO on its side, and gives ``control_counters`` to the ``host`` unit.

================= ===== ====== ========
Signal            Width Domain Meaning
================= ===== ====== ========
``acked_valid``   1     link   a beat from ``link_core``, registered
``acked_ready``   1     link   ``control``'s FIFO can take it, low while full or flushing
``acked_image``   4     link   link image number of the acknowledged frame
``acked_segment`` 16    link   segment index of the acknowledged frame
``acked_fence``   1     link   the beat answers a fence request and names no frame
``fence_request`` 1     engine level from a ``control`` register, synchronized in ``link_core``
================= ===== ====== ========

Control to engines: ring purge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ring_purge`` is one engine-domain register in ``control`` that feeds every engine's ``output_rings``. It is high while ``control`` sees the memory abort request (Output path, Flushes).

Engine to link: frame FIFOs
---------------------------

Each engine writes whole frames into its own dual-clock frame FIFO, and ``link_core`` reads the four FIFOs. The frame FIFO's entries, ports and resets are those of the specification's Output path section. Inside the engine, the loop, its tables, the six slot readers, the output rings and the frame mover are given in the Engine, Engine I/O and Output path sections.
