Host unit
---------

The host unit's behaviour at the bridge pins and registers is given in the interface specification (Host port). It is built from ``host_bridge`` (the bridge bus, a 16-word receive buffer, reply words one at a time), ``host_packet`` (packet headers, the image being received, the packet timeout, replies), ``host_registers`` (register map, key, counters, status log, event intake), ``host_flash`` (the SPI master of the flash window) and three ``counter_snapshot`` instances.

``counter_snapshot`` brings ``COUNT`` 32-bit counters into the bridge domain through one ``handshake``. The source side captures them in the cycle the handshake takes them and offers again as soon as the previous snapshot has crossed, so a snapshot is a consistent set from one source cycle.

======================== === ========== ========
Port                     Dir Width      Use
======================== === ========== ========
``source_clock``         in  1
``source_reset``         in  1          holds the source side; the last snapshot stays
``source_counters``      in  COUNT x 32 counter ``k`` in bits ``32k + 31`` to ``32k``
``destination_clock``    in  1
``destination_reset``    in  1          clears the snapshot to zero
``destination_counters`` out COUNT x 32
``destination_fresh``    out 1          pulse when a new snapshot lands
======================== === ========== ========

==================== ====== ===== ========
Host unit ports      Domain COUNT Counters
==================== ====== ===== ========
``ring_status``      sdram  1     25:0 free ring bytes, 31:26 image starts seen (mod 64)
``link_counters``    link   3     tokens sent, frames resent, retrains
``control_counters`` engine 1     segments that ended with an error
==================== ====== ===== ========

