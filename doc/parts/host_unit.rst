Host unit
---------

The host unit's behaviour at the bridge pins and registers is specified in the interface specification (Host port). It is built from these blocks:

- ``host_bridge`` runs the bridge bus. It reads bursts into a 16-word receive buffer and writes reply words one at a time.
- ``host_packet`` finds packet headers, tracks the image being received, applies the packet timeout and builds replies.
- ``host_registers`` holds the register map, the key, the counters, the status log and the event intake.
- ``host_flash`` is the SPI master of the flash window.
- ``counter_snapshot`` brings a set of 32-bit counters from another domain.

Counter snapshot
~~~~~~~~~~~~~~~~

``counter_snapshot`` brings ``COUNT`` 32-bit counters into the bridge domain through one ``handshake``. The source side captures them in the cycle the handshake takes them and offers again as soon as the previous snapshot has crossed, so a snapshot is a consistent set from one source cycle. The host unit holds three, with their source ports on its boundary.

============================ ===== ============ ==================================================
Port                         Dir   Width        Use
============================ ===== ============ ==================================================
``source_clock``             in    1
``source_reset``             in    1            holds the source side; the last snapshot stays
``source_counters``          in    COUNT x 32   counter ``k`` in bits ``32k + 31`` to ``32k``
``destination_clock``        in    1
``destination_reset``        in    1            clears the snapshot to zero
``destination_counters``     out   COUNT x 32
``destination_fresh``        out   1            pulse when a new snapshot lands
============================ ===== ============ ==================================================

======================= ======== ====== ==========================================================
Host unit ports         Domain   COUNT  Counters
======================= ======== ====== ==========================================================
``ring_status``         sdram    1      25:0 free ring bytes, 31:26 image starts seen (mod 64)
``link_counters``       link     3      tokens sent, frames resent, retrains
``control_counters``    engine   1      segments that ended with an error
======================= ======== ====== ==========================================================

Unit testbench
~~~~~~~~~~~~~~

``sim/host`` runs the unit in Verilator (``make -C sim/host run``) with the top level's I/O registers on the bridge and flash pins, a bridge host model that stalls ``rxf_n`` and ``txe_n`` at random, an SPI flash model that flags any erase or program outside the upgrade slot, a dual-clock FIFO for the image FIFO and event sources in the sdram and engine domains. It checks, in order:

- identification, plain register reads and writes, and the reply format,
- the key: refusal, count and status bit without it, effect with it, and use by the next write,
- an image in two data packets with a register read between them, its image words, the log entry through stored, opened, done and released events, and the counters,
- image abort, an image start that cuts an image, extra data words, bad headers and bad words,
- the packet timeout: abort word, timeout count and status, the log's timeout bit, and the late words counted as bad,
- refusal of lengths 0 and 2^23 + 1, acceptance of 2^23,
- a stalled image FIFO: one packet waits for the timeout and is dropped, and a register read behind it is answered,
- the re-base word first in the image FIFO once the SDRAM side is ready, and ``FREE_SPACE`` bit 31 clear after it,
- loss of the SDRAM side: open entries become aborted, new images are refused, ``FREE_SPACE`` bits 30 and 31 set, and a re-base word follows the return,
- two losses of the SDRAM side for 20 sdram cycles: the entry open at each loss becomes aborted, and an image started as soon as ``PORT_STATUS`` bit 0 is set (first loss) or ``FREE_SPACE`` bit 30 clear (second loss) is forwarded whole behind the re-base word,
- the flash window: golden erase refused and counted, erase, program and read back of an upgrade page, reboot only with the key,
- the counter snapshots, across a link-domain reset,
- a bridge reset by its own bit, with a register read in the first cycles after it and the re-base word first in the image FIFO,
- ``FREE_SPACE`` bit 31 clear after ten image starts, after a bridge reset, after one that flushes a forwarded start from the image FIFO, and after an SDRAM-domain reset, against a stand-in ring count that takes start pairs and re-base words and clears at an sdram-domain reset,
- thirty register reads with ``txe_n`` high 80% of the time,
- throughout: no bus contention, ``rd_n`` only with ``oe_n`` low, no receive buffer overflow.
