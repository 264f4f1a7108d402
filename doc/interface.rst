Interface specification
=======================

.. include:: parts/host.rst

.. include:: parts/link.rst

Where requests meet
-------------------

Where two requests can meet on one address or resource, the outcome is fixed as below, or the order is stated to be free.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
     - Rule
   * - register write between two data packets of an image
     - The write takes effect at once, and the image goes on.
     - Host port, Images
   * - register read while the reply buffer holds five replies
     - The read is dropped and counted in ``REPLIES_DROPPED``.
     - Host port, Packets
   * - reply waiting while the host keeps writing
     - The read burst ends once a reply has waited 64 read cycles, and the reply goes out when ``txe_n`` is low.
     - Host port, Bridge interface
   * - register read behind a data packet that waits for FIFO room
     - The read is answered once the packet is forwarded, or dropped at the packet timeout.
     - Host port, Images
   * - protected write after another register write
     - Any register write packet uses up the key, so the protected write is refused and counted.
     - Host port, Registers
   * - image abort against the image's last data packet
     - Once the image's last word has been forwarded the abort is ignored and the image decodes.
     - Host port, Images
   * - image start while an image is received
     - The first image is aborted, then the new one starts.
     - Host port, Images
   * - image start when the ring cannot hold it
     - The image is refused, and its data words are dropped at full rate.
     - Host port, Images
   * - image start while the SDRAM side is not ready or the log sweep runs
     - The image is refused. A start sent once ``PORT_STATUS`` bit 0 reads set is never refused for the loss.
     - Host port, Resets
   * - ``FREE_SPACE`` read against an image start in flight
     - Bit 31 stays set until the ring has taken every forwarded start, so a clear bit 31 means the free bytes count that start.
     - Host port, Images
   * - counter read against a snapshot landing
     - The order is free. Every read returns one consistent snapshot taken in one source cycle.
     - Host port, Registers
   * - log read against a status event, the sweep or a start for the same entry
     - Log operations are served one at a time. Of the requests that have waited a cycle, a start packet's write goes first, then a register read, then a sweep step, then events alternately from the SDRAM and control units. An event or a sweep step can go ahead of a write or read that arrives in the same cycle. A read returns the entry as updated by every operation served before it.
     - Host port, Status log
   * - two final events for one image (aborted by the ring, done by control)
     - The first final state stays and a later one only adds its mask bits. Each counter counts the change of state once.
     - Host port, Status log
   * - status event for an image that the log has dropped
     - The event is ignored, since its number does not match.
     - Host port, Status log
   * - flash command while the window is busy
     - The command is ignored.
     - Host port, Flash window
   * - ``FLASH_BUFFER`` access while a flash command runs
     - Reads return 0 and writes are ignored. The window owns the buffer until it is idle again.
     - Host port, Flash window
   * - flash erase or program in the golden region
     - Refused, counted and flagged in the flash status. The flash is not touched.
     - Host port, Flash window
   * - ``REBOOT`` while the flash window is busy
     - The reboot takes effect at once and cuts the flash command.
     - Host port, Flash window
   * - bridge-domain reset while a reply is sent or a packet is received
     - The reply is lost, the image being received is aborted and the rest of the packet counts as bad words.
     - Host port, Resets
   * - bank reload against the last segment of the bank's image
     - A bank is written only when no slot of that engine holds a segment of it and its image has no segment left to hand out. The load waits for the last segment's end.
     - Decoder specification, Control, Table banks
   * - link-domain reset against an image whose frames are not yet acknowledged
     - The image is marked touched and reported aborted (mask bit 14) once its segments have ended.
     - Decoder specification, Control, Link acknowledgements
   * - resend flag against new frames
     - A resend rewinds the send pointer once for each acknowledged number. New frames wait until the replayed ones have gone, so frames leave in sequence order.
     - Link, Transmitter rules
   * - SDRAM-domain reset while the link is disabled and slots wait on full rings
     - The rings are purged, so the slots end their segments, the abort finishes and its images are reported aborted without waiting for the link.
     - Decoder specification, Output path, Resets
   * - late beat of an image that left the list against a later image with its link image number
     - The number stays fenced until the link's fence answer, which follows every beat of the earlier image, so the beat matches no listed image and is dropped.
     - Link, Number fence
   * - beat whose segment index the image has not handed out
     - The beat is dropped and not counted.
     - Link, Acknowledged segments
   * - frames of several engines whole in the same cycle
     - The framer takes them round-robin from the FIFO after the one taken last. The order between segments is free.
     - Decoder specification, Output path, Framer
   * - engine-domain reset against frames already published
     - The reset frame follows every published frame, and a partly read frame is dropped.
     - Decoder specification, Output path, Resets
   * - FIFO flush or purge against a copy under way
     - A purge lets the copy complete. A FIFO flush abandons it, and the segment gets an abort frame after the flush.
     - Decoder specification, Output path, Flushes
   * - two soft resets of one domain in a row
     - Each reset runs its whole flush. The link's epoch advances at a link reset only if the link has run in it, so no number of quick resets brings it round.
     - Link, Resets
