Host port
---------

The host port runs on the bridge's own 100 MHz clock, over its 32-bit 245-style synchronous FIFO interface.

Bridge interface
~~~~~~~~~~~~~~~~

Every bridge signal passes an I/O register. ``be`` is driven ``1111`` and ignored on reads, and ``bridge_reset_n`` and ``bridge_wakeup_n`` are held high.

- Reading. A word moves at an edge where ``rd_n`` and ``rxf_n`` are both low at the pins. The port drives ``oe_n`` low in the first cycle of a read and ``rd_n`` low from the second, keeps both low while ``rxf_n`` stays low, its buffer has room for eight more words and no reply has waited for more than 64 read cycles, then raises them together and waits two cycles for the words in flight. While ``txe_n`` is high the reply waits, and reading goes on in bursts of at most 64 read cycles.
- Writing. A word moves at an edge where ``wr_n`` and ``txe_n`` are both low at the pins. A reply starts with ``oe_n`` high for at least a cycle, drives each word with ``wr_n`` low for one cycle and keeps one word in flight, so a word takes five cycles. After the last word ``siwu_n`` pulses low for one cycle.

Packets
~~~~~~~

The host sends packets, each a header word followed by its payload words.

===== ===== ============
Bits  Width Header field
===== ===== ============
31:16 16    sync, ``0xA55A``
15:12 4     command
11:9  3     zero
8:0   9     payload words, 0 to 256
===== ===== ============

======= ============== ======== =============
Command Name           Payload  Payload words
======= ============== ======== =============
1       image start    1        codestream length in bytes (1 to 8,388,608)
2       image data     1 to 256 codestream bytes, byte 0 of a word in bits 7:0
3       image abort    0
4       register write 2        register address (bits 11:0; bits 31:12 ignored), data
5       register read  1        register address (bits 11:0; bits 31:12 ignored)
======= ============== ======== =============

A header with another command, non-zero bits 11:9 or a payload length that its command does not allow is a bad word, and so is any word where the port expects a header. Bad words are dropped and counted (``BAD_WORDS``), and the port keeps looking for a header. The only packet from card to host is the reply to a register read: a header with command 5 and length 2, then the register address (bits 11:0, bits 31:12 zero) and the data. Replies leave in the order of the reads. The reply buffer holds five replies, the one being sent included, and a read that finds it full is dropped and counted (``REPLIES_DROPPED``). A reply whose data word alone is left to send no longer counts.

Images
~~~~~~

Every image start packet takes the next 16-bit host image number (``NEXT_IMAGE``), from 0 at configuration, wrapping at 65,536 and cleared by no reset. An image expects ``ceil4(length) / 4`` data words after its start packet, in any number of image data packets, with register accesses between them. Data words beyond the image's length, and data packets with no image being received, are bad words. An image start while another image is being received aborts that image first. An image abort aborts the image being received, if any.

An image that the ring cannot hold is refused and its data words discarded at full rate. The port itself refuses an image whose length is 0 or above 8,388,608 bytes, or that starts while the SDRAM side is not ready. A start that the port refuses leaves no image being received, so the payload words of its data packets count as bad words. In every case the image's number is used and its log entry shows refused. ``FREE_SPACE`` bit 31, which the host reads before an image start, is set until the ring has taken every image start that the port has forwarded. After a bridge-domain reset, and after the SDRAM side returns, the port holds image starts for about 40 cycles until a ring snapshot taken while the SDRAM side is ready arrives, sets its count to that snapshot's count plus 32 and sends it in a re-base word, which the ring loads after every start ahead of it.

The port forwards an image data packet only once the image FIFO (512 words) has room for all its words. It waits for room for at most the packet timeout, then drops the packet and aborts its image. An incomplete packet with no word waiting for 100,000 cycles (1 ms) is cut off, and later words of the packet are bad words. A cut data packet aborts its image, whose log entry gets the timeout bit. A cut register or start packet aborts no image and is only counted.

Registers
~~~~~~~~~

Registers are 32 bits, addressed by word. Reads of unused addresses return 0 and writes to them are ignored. Bits that a register's fields do not name read 0. A write to a register marked "key" takes effect only when the register write packet just before it wrote ``0x4B45593A`` to ``KEY``, and any register write packet uses up the key. A protected write without the key is refused, counted (``PROTECTED_REFUSED``) and flagged in ``PORT_STATUS``.

======= ===================== ====== ========== ======
Address Name                  Access Reset      Fields
======= ===================== ====== ========== ======
0x000   ``IDENT``             R      0x534E4144 ``DANS``
0x001   ``VERSION``           R      0x00000201 15:8 major and 7:0 minor release, 16 upgrade slot build, 23:17 zero, 31:24 profile
0x002   ``CONTROL``           RW key 0x00000100 0 bridge reset, 1 sdram reset, 2 engine reset, 3 link reset, 8 link enable (Link, Training and sync word)
0x003   ``KEY``               W      none       write ``0x4B45593A`` to arm the key
0x004   ``PORT_STATUS``       R      0          see below; bits 3 to 6 clear when read
0x005   ``NEXT_IMAGE``        R      kept       15:0 number of the next image start
0x006   ``FREE_SPACE``        R      0x80000000 25:0 free ring bytes (0 with 64 images held), 30 SDRAM side not ready, 31 stale
0x010   ``IMAGES_STARTED``    R      0          count of image start packets
0x011   ``IMAGES_STORED``     R      0          log entries that became stored
0x012   ``IMAGES_DECODED``    R      0          log entries that became done
0x013   ``IMAGES_REFUSED``    R      0          log entries that became refused
0x014   ``IMAGES_ABORTED``    R      0          log entries that became aborted
0x015   ``BAD_WORDS``         R      0          words dropped by the packet parser
0x016   ``PACKET_TIMEOUTS``   R      0          packets cut off by the timeout
0x017   ``PROTECTED_REFUSED`` R      0          protected writes without the key
0x018   ``FLASH_REFUSED``     R      0          flash commands refused for their address
0x019   ``REPLIES_DROPPED``   R      0          register reads with no reply room
0x020   ``TOKENS_SENT``       R      0          link counter 0
0x021   ``FRAMES_RESENT``     R      0          link counter 1
0x022   ``RETRAINS``          R      0          link counter 2
0x023   ``SEGMENT_ERRORS``    R      0          control counter 0
0x030   ``FLASH_ADDRESS``     RW     0          23:0 flash byte address
0x031   ``FLASH_COMMAND``     RW key 0          write: bits 1:0 select the command (0 none, 1 read page, 2 program page, 3 erase sector), bits 31:2 are ignored; read: 0 busy, 1 refused, 2 timeout
0x032   ``REBOOT``            W key  none       write 1 to drive PROGRAMN low, other values are ignored
0x100   ``FLASH_BUFFER``      RW     none       64 words, one flash page; byte 0 in 7:0
0x400   ``LOG_STATE``         R      none       256 entries at 0x400 + 2i, see below
0x401   ``LOG_MASK``          R      none       256 entries at 0x401 + 2i, error mask
======= ===================== ====== ========== ======

The upgrade build's ``VERSION`` has bit 16 and profile 1 set (``0x01010201``). Counters are 32 bits and wrap. The bridge counters clear at a bridge-domain reset. The snapshot counters show the source domain's own counters, about 20 cycles old, and clear when that domain resets.

``PORT_STATUS``:

===== ========
Bit   Meaning
===== ========
0     SDRAM side ready (ring initialized, abort handshake done and log sweep ended)
1     an image is being received
2     key armed
3     a protected write was refused
4     a flash command was refused for its address
5     a packet timed out
6     a reply was dropped
7     flash window busy
8     flash window timed out on its last command
31:16 number of the image being received (valid while bit 1 is set)
===== ========

Status log
~~~~~~~~~~

The log keeps the last 256 images, entry ``i`` holding image number ``i mod 256``. Entries read 0 (empty) after configuration. The port writes an entry at the image start packet and updates it from the status events of the SDRAM and control units. An event whose number does not match its entry's number is ignored.

===== ===== ========
Bits  Width Field
===== ===== ========
15:0  16    host image number
18:16 3     state: 0 empty, 1 receiving, 2 stored, 3 opened, 4 done, 5 refused, 6 aborted
19    1     space released
20    1     open: state is receiving, stored or opened
21    1     the port aborted the image on a packet timeout
===== ===== ========

``LOG_MASK`` bits 15:1 hold the error codes of the image as a mask (bit ``c`` for code ``c``), and bit 0 is always 0. State moves only forward. Stored, opened and done raise the state to their own value when it is lower. Refused, aborted and done are final, and a later final event only adds its mask bits. Aborted sets mask bit 14 (``ABORTED``). Bit 19 is set in any state by the ring's released event alone, which an image aborted while received or lost in an SDRAM-domain reset never gets. The image counters count changes of state, so an image counts once even when two units report it.

Flash window
~~~~~~~~~~~~

The flash is a 16 MB SPI NOR part (assumed size), with the golden image at the base and the upgrade slot above it. ``flow/pack_flash.py`` and ``flow/check_flash.py`` read the regions from the table below, which is the only copy of the map.

===================== ================= ===========================================
Bytes                 Region            Window access
===================== ================= ===========================================
0x000000 to 0x3FFFFF  golden            read only
0x400000 to 0x7FFFFF  upgrade slot      read, erase, program
0x800000 to 0xFFFFFF  unused            read only
===================== ================= ===========================================

A 4 MB slot holds an uncompressed LFE5U-85F bitstream. The host erases the 64 sectors of the upgrade slot, then fills ``FLASH_BUFFER`` and programs it one 256-byte page at a time, reading each page back.

======= ============ ========
Command Name         Action
======= ============ ========
1       read page    reads the 256 bytes at ``FLASH_ADDRESS`` (low 8 bits ignored) into the buffer
2       program page write enable, page program of the buffer at ``FLASH_ADDRESS``, wait until the flash is idle
3       erase sector write enable, 64 KB block erase at ``FLASH_ADDRESS``, wait until the flash is idle
======= ============ ========

A program or erase outside the upgrade slot is refused. It sets ``FLASH_COMMAND`` bit 1 and ``PORT_STATUS`` bit 4 and counts in ``FLASH_REFUSED``, and the flash sees nothing. The window polls the flash's status register before every command and while it programs or erases, so a command waits for an erase that a bridge-domain reset cut. A poll gives up after 2^28 cycles (2.7 s, above the 2 s that a 64 KB erase may take, assumed) with the timeout bit set, and a command whose first poll gives up is not sent. The SPI clock is 12.5 MHz, in mode 0 with commands 0x03, 0x02, 0xD8, 0x06 and 0x05 and 3-byte addresses, and write protect is held high.

Writing 1 to ``REBOOT`` after the key drives PROGRAMN low and holds it. The device then loads the image at the boot address of the image that ran, and the host reads ``VERSION`` bit 16 to learn which one runs. Both images are packed with ECP5 multi-boot on (``ecppack --bootaddr``):

======== ============= ===========================
Start    Contents      Boot address or jump target
======== ============= ===========================
0x000000 golden image  0x400000, so a reboot from the golden image loads the upgrade slot
0x400000 upgrade image 0x000000, so a reboot from the upgrade image returns to golden
0xFFFF00 jump page     0x000000, the dual-boot jump to the golden image
======== ============= ===========================

The device loads the golden image at power-up. When the image at a boot address has no preamble, is for another device or fails a CRC check, the device falls back to the golden image through the dual-boot jump in the last page, as described in Lattice's note *LatticeECP3, LatticeECP2/M, ECP5 and ECP5-5G Dual Boot and Multiple Boot Feature*. The jump page has the layout that ``ecpmulti`` writes, and the window cannot write it. This fallback is assumed from the device documentation and has not been seen on a device.

Resets
~~~~~~

A bridge-domain reset comes from the board or from ``CONTROL`` bit 0, which drives a 16-cycle pulse from flops that the reset itself does not clear. The pulse, and with it the reset, starts 5 cycles after the write's last word moves at the pins, later while words ahead of it wait in the receive buffer. Words read until then are lost without a count (a read gets no reply, a start packet's data become bad words), so the host sends such a write only once the port has taken the packets before it (an answered read shows it), and nothing behind it for 60 ns.

The bridge pins go idle and an unfinished reply is lost. The image being received is aborted, and the port's first word after the reset is an abort word that re-bases the start count. The image FIFO, both event FIFOs and the three snapshots refuse transfers until their flushes finish, and events queued at the reset are lost, so a log entry may keep an older state. Registers and bridge counters return to their reset values, ``NEXT_IMAGE`` and the status log keep their contents, and the rest of a cut packet counts as bad words.

An engine-domain reset leaves the control event FIFO alone, because its write side takes the bridge-domain reset. The port refuses control events from the reset until the first cycle after it.

``CONTROL`` bit 1 holds the sdram domain in reset for as long as it is set. The SDRAM unit parks the part, and the ring is lost with its images. ``PORT_STATUS`` bit 0 falls within a few cycles. While it is low the port forwards no image words, aborts the image being received, refuses new images and marks every open log entry aborted, in a sweep of all 256 entries. A bridge-domain reset ends the sweep, and entries it has not reached keep their state. A step takes five bridge cycles, so the sweep ends about 13 us after the loss. ``PORT_STATUS`` bit 0 and ``FREE_SPACE`` bit 30 read not ready, and image starts are refused, until the part is initialized again, control has acknowledged the memory abort and the sweep has ended.
