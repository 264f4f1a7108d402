Integration
-----------

``decoder_core`` holds one ``host_unit``, one ``sdram_unit``, one ``control_unit``, four ``engine`` instances, the four frame FIFOs (``frame_fifos[e].fifo``) and the link, and connects them as the unit interfaces give. It adds no logic of its own except the status lights and the reset copies. Per-slot arrays keep slot 0 in the low bits, so slot ``s`` of engine ``e`` is reader ``6e + s``.

The host unit is built from ``host_bridge`` (bridge bus, 16-word receive buffer), ``host_packet`` (packets, timeout, replies), ``host_registers`` (register map, key, counters, status log), ``host_flash`` (SPI master) and three ``counter_snapshot`` instances, which bring ``ring_status`` (sdram), ``link_counters`` (link, three counters) and ``control_counters`` (engine) into the bridge domain through one ``handshake`` each. A source reset keeps the last snapshot, and a destination reset clears it.

Besides the unused ``assign_size``, the host unit's ``flash_clock_tristate`` is left open, because the top level drives the USRMCLK tristate from the bridge-domain reset, and ``sdram_a`` is 12 bits to the pins.

Status lights
~~~~~~~~~~~~~

``status_lights`` drives the five LEDs. A heartbeat is bit 26 of a free-running counter in its domain (about 0.7 s), so a domain in reset or without a clock stops blinking.

=== ========
LED Meaning
=== ========
0   bridge domain heartbeat
1   sdram domain heartbeat
2   engine domain heartbeat
3   link trained (credit messages are being accepted)
4   the host unit took a refused or aborted event of the SDRAM unit, or an aborted event or a done event with a non-zero mask of the control unit, in the last 2^27 cycles of the source (1.3 s or more)
=== ========

The port's refusals and the sweep's aborts send no event.

Resets
~~~~~~

The engine-domain reset reaches its logic through six registered copies (``reset_copy``): one for the control unit, one for each engine and one for the engine-domain parts of the host and SDRAM units and the status lights. The SDRAM-domain reset has nine: four in the SDRAM unit (crossings, ring, readers, controller), one for each engine's fetch FIFO write sides and one for the SDRAM-domain parts of the host and control units and the lights. The bridge-domain reset passes a relay copy from its synchronizer at the left, then three released together, for the core, the bridge pads at the right, and the lights with the LED, flash and PROGRAMN pads. Each frame FIFO side has its own copy (``frame_fifos[e].write_reset_copy``, ``read_reset_copy``). Each copy asserts with its domain reset, releases one cycle after it and is placed beside its loads. The SDRAM pads keep the domain reset itself, so their registers leave reset one cycle before the unit.

The control unit and the SDRAM controller's pin registers sample their copies synchronously, and other flops of theirs asynchronously. The copies release on their own clocks, so Verilator's ``SYNCASYNCNET`` is waived on ``control_reset`` and ``controller_reset``.
