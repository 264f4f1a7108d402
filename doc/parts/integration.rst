Integration
-----------

``decoder_core`` holds one ``host_unit``, one ``sdram_unit``, one ``control_unit``, four ``engine`` instances, the four frame FIFOs and the link. It adds no logic of its own except the status lights and the reset copies. Every other crossing FIFO and handshake sits inside a unit, so the core only connects ports and slices the per-slot and per-engine arrays.

.. list-table::
   :header-rows: 1

   * - Boundary
     - From
     - To
     - Wiring
   * - image data
     - host
     - sdram
     - ``image_write_*`` into the image FIFO of ``sdram_unit``
   * - status events
     - sdram
     - host
     - ``event_*`` to ``sdram_event_*``
   * - status events
     - control
     - host
     - ``status_*`` to ``control_event_*``
   * - memory ready, ring status
     - sdram
     - host
     - levels, synchronized and snapshotted in the host unit
   * - complete images
     - sdram
     - control
     - ``complete_*`` into the FIFO of ``control_unit``
   * - image release
     - control
     - sdram
     - ``release_*`` into the handshake of ``sdram_unit``
   * - read requests
     - control
     - sdram
     - ``request_*`` into the request FIFO of ``sdram_unit``
   * - fetch words, slots
     - sdram
     - engines
     - ``slot_write_*`` bits ``6e`` to ``6e + 5`` to engine ``e``
   * - fetch words, control reader
     - sdram
     - control
     - ``control_write_*``
   * - engine abort
     - control
     - sdram
     - ``engine_abort_request`` and ``engine_abort_ack``
   * - memory abort
     - sdram
     - control
     - ``memory_abort_request`` and ``memory_abort_ack``
   * - table writes
     - control
     - engines
     - shared bus, ``table_write[e]`` to engine ``e``
   * - assignments
     - control
     - engines
     - shared fields, ``assign_valid[e]`` and ``assign_ready[e]``
   * - slot busy, segment ends
     - engines
     - control
     - ``slot_busy[e]`` and the ``done_*`` stream of engine ``e``
   * - frames
     - engines
     - link
     - frame FIFO ``frame_fifos[e].fifo`` of engine ``e``
   * - acknowledged segments
     - link
     - control
     - ``acked_*`` into the FIFO of ``control_unit``
   * - link reset
     - top level
     - control
     - ``link_reset``, synchronized in the control unit
   * - soft resets
     - host
     - top level
     - ``soft_reset[0]`` bridge to ``[3]`` link
   * - link enable
     - host
     - link
     - bridge-domain level, synchronized in the link
   * - counters
     - control
     - host
     - ``control_counters`` through ``counter_snapshot``
   * - counters
     - link
     - host
     - ``link_counters`` through ``counter_snapshot``

Per-slot arrays keep slot 0 in the low bits, so slot ``s`` of engine ``e`` is reader ``6e + s`` in the read requests and in the SDRAM unit's arrays.

Three differences from the unit interfaces remain. The control unit's ``assign_size`` is left unread, because ``engine`` has no such port. The host unit's ``flash_clock_tristate`` is left open, because the top level drives the USRMCLK tristate from the bridge-domain reset. ``sdram_a`` is 12 bits from the unit to the pins.

Status lights
~~~~~~~~~~~~~

``status_lights`` drives the five LEDs. A heartbeat is bit 26 of a free-running counter in its domain (about 0.7 s), so a domain held in reset or without a clock stops blinking. Each light crosses into the bridge domain through a ``sync_bit``.

=== ========
LED Meaning
=== ========
0   bridge domain heartbeat
1   sdram domain heartbeat
2   engine domain heartbeat
3   link trained (credit messages are being accepted)
4   an image was refused or aborted, or ended with an error, within the last 1.3 s
=== ========

The error light takes a refused or aborted event of the SDRAM unit, and an aborted event or a done event with a non-zero mask of the control unit, at the moment the host unit's event FIFO accepts it. Each source domain holds the light for 2^27 of its cycles.

Resets
~~~~~~

The engine-domain reset reaches its logic through six registered copies (``reset_copy``): one for the control unit, one for each engine and one for the engine-domain parts of the host and SDRAM units and the status lights. The SDRAM-domain reset has six as well: one for the SDRAM unit, one for the fetch FIFO write sides of each engine and one for the SDRAM-domain parts of the host and control units and the status lights. Each copy asserts with its domain reset, releases one cycle after it and is placed beside its loads. An engine registers its engine reset once more at its boundary. The SDRAM pads keep the domain reset itself, so their registers leave reset one cycle before the unit.

The control unit samples its copy synchronously, except for the flop of ``engine_abort_request``, which it sets asynchronously. The copy releases on the engine clock, so Verilator's ``SYNCASYNCNET`` is waived on ``control_reset``.
