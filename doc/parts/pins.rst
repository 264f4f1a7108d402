Pins, clocks and resets
-----------------------

The top level ``diskos_top`` holds the PLLs, the edge clock, the reset of every clock domain, the I/O cells of every pin and the link's output gearing (``link_phy``). Everything else is in ``decoder_core``. The pin table is ``constraints/pins.csv``, and ``flow/make_lpf.py`` writes the LPF from it and the clock, bank and interface tables beside it, so a pin is changed in the table and never in the LPF.

The pinout froze at release 1.0. ``constraints/pins.frozen.csv`` holds every port's ball, bank, standard and buffer settings as they stood then, written once by ``flow/make_lpf.py --freeze``. ``flow/check_pins.py`` compares the pin table and the LPF with it on every ``make synth`` and fails on a moved ball, a changed standard or buffer setting, an added or removed port, a hand edit of the LPF and a missing frozen table.

Bank plan
~~~~~~~~~

==== ====== ===== ======== ================================================== ===== ========
Bank Side   VCCIO Standard Interface                                          Ports Balls
==== ====== ===== ======== ================================================== ===== ========
0    top    3.3 V LVCMOS33 SDRAM control, address, ``dq[15:0]``, ``dqm[1:0]`` 38    38
1    top    3.3 V LVCMOS33 SDRAM ``dq[31:16]``, ``dqm[3:2]``                  18    18
2    right  3.3 V LVCMOS33 bridge clock, data and byte enables                37    37
3    right  3.3 V LVCMOS33 bridge flags, strobes, reset and wake-up           8     8
6    left   2.5 V LVDS     link outputs                                       16    32
7    left   2.5 V LVDS     credit input                                       1     2
7    left   2.5 V LVCMOS25 oscillator, reset, PROGRAMN, five LEDs             8     8
8    config 3.3 V LVCMOS33 SPI flash (the clock leaves through USRMCLK)       4     4
==== ====== ===== ======== ================================================== ===== ========

The design uses 130 ports on 147 balls. ``LVDS`` is the device's 2.5 V LVDS25. The flash pins are user I/O after configuration, so the LPF sets ``MASTER_SPI_PORT=DISABLE`` and ``CONFIG_IOVOLTAGE=3.3``. The SDRAM takes 56 pins: six control pins with the clock, two bank pins, 12 address pins, four masks and 32 data pins. The part's 4,096 rows need ``a[11:0]`` only, and the frozen pinout has no ``a[12]``.

True LVDS output drivers exist only on the A pin of the A/B pairs of the left and right banks, and the C/D pairs take LVDS inputs only. Bank 6 bonds exactly 16 A/B pairs in this package, so the 14 data pairs, the forwarded clock and the framing pair take every one, with the clock pair in the middle.

The pairs sit on balls of rows 47 to 92 of bank 6, and the credit pair (K6, K7) in bank 7 with its 100 ohm termination on chip. No bank 6 or bank 7 input uses a referenced standard, so the VREF balls are free as I/O.

Clocks
~~~~~~

Both clock inputs are primary clock pins: ``board_clock`` on P6 (PCLKT7_0, 25 MHz oscillator, assumed, LVCMOS25) and ``bridge_clk`` on P27 (PCLKT2_0, LVCMOS33). The oscillator reaches the three PLLs over the primary clock network.

=================== ========= ========================= ========
Clock               Frequency Source                    Setting
=================== ========= ========================= ========
``bridge_clk``      100 MHz   bridge clock pin          primary clock network, no PLL
``engine_clock``    90 MHz    upper-left PLL            25 / 5 x 18 = 630 MHz VCO, divided by 7
``sdram_clock``     100 MHz   upper-right PLL, CLKOP    25 x 4 = 600 MHz VCO, divided by 6
``sdram_pad_clock`` 100 MHz   upper-right PLL, CLKOS    as CLKOP, 4.5 VCO cycles later (270 degrees)
``edge_clock``      300 MHz   lower-left PLL, ECLKSYNCB 25 x 12 = 600 MHz VCO, divided by 2, bank 6 ECLK0
``link_clock``      150 MHz   CLKDIVF of ``edge_clock`` ``DIV("2.0")``
``board_clock``     25 MHz    oscillator pin            edge clock start-up and the bridge clock watch
=================== ========= ========================= ========

Every VCO is in the 400 to 800 MHz range. One PLL cannot give both 90 and 100 MHz (the lowest VCO that both divide is 900 MHz), so the engine and SDRAM clocks have a PLL each. The PLLs are placed by ``BEL`` attributes, and the lower-left one drives the bank 6 edge clock over its dedicated path. The SDRAM pad clock feeds only the ODDRX1F of ``sdram_clk``. The LPF gives every clock its frequency.

Edge clock start-up. A sequencer on ``board_clock`` keeps ``link_divider`` in reset until the lower-left PLL locks, then stops the edge clock (ECLKSYNCB ``STOP``), releases the divider and restarts the edge clock, with 16 oscillator cycles (640 ns) in each step, and only then raises ``link_ready``, so the ODDRX2F see their edge and fabric clocks in a fixed phase. A loss of lock starts the sequence again. The 16 ODDRX2F take the divider's reset (``gearing_reset``), and a link-domain reset does not reach them, because the forwarded clock would stop in the middle of a word. The link core sends idle words while it is in reset.

Resets
~~~~~~

Every domain has its own active-high reset from a ``reset_sync`` on its own clock.

========== ===========
Reset      Asserted by
========== ===========
``bridge`` board reset, bridge clock lost, ``CONTROL`` bit 0 (a 16-cycle pulse from the host unit)
``sdram``  board reset, SDRAM PLL not locked, ``CONTROL`` bit 1
``engine`` board reset, engine PLL not locked, ``CONTROL`` bit 2
``link``   board reset, edge clock not started (``link_ready`` low), ``CONTROL`` bit 3
========== ===========

The soft reset bits are bridge-domain levels and enter the other domains only through the asynchronous side of the synchronizers.

The bridge clock stops whenever the bridge chip is reset or unpowered. Bit 3 of a free-running bridge counter is therefore synchronized to the oscillator, and when it has not changed for 31 oscillator cycles (1.24 us) the bridge domain is held in reset until the clock returns.

I/O registers
~~~~~~~~~~~~~

Every SDRAM, bridge and flash signal passes one register in the I/O cell of its pin, in a small module of its own with ``keep_hierarchy``, so that Yosys cannot merge registers that must go to several I/O cells.

The I/O registers share the asynchronous reset of their domain, except those of the SDRAM pins, which are reset only while the SDRAM PLL is out of lock (``sdram_pad_reset``, SDRAM, Resets). In reset, and for the SDRAM pins after the park, the pins are idle:

=============================================== ========
Pins                                            In reset
=============================================== ========
``sdram_cs_n``, ``ras_n``, ``cas_n``, ``we_n``  high
``sdram_cke``, ``sdram_ba``, ``sdram_a``        low
``sdram_dqm``                                   high
``sdram_dq``, ``bridge_data``, ``bridge_be``    released
``bridge_rd_n``, ``wr_n``, ``oe_n``, ``siwu_n`` high
``bridge_reset_n``, ``bridge_wakeup_n``         high
``flash_cs_n``                                  high
``flash_mosi``, ``flash_wp_n``                  low (write protected)
``program_n``                                   released
``led``                                         low
=============================================== ========

I/O timing budgets
~~~~~~~~~~~~~~~~~~

nextpnr times paths between registers only and gives every global clock net zero delay, so each external interface has a budget of its own. The FPGA's I/O delays come from the Trellis timing database of speed grade 8 at its one corner, so the same figures serve setup and hold. Every figure of an external part, the board, the clock network and the DELAYG taps is assumed.

The database figures used below are the LVCMOS33 input buffer (0.921 to 0.970 ns), output buffer (1.819 to 2.193 ns), input register setup and hold (0.317 and 0.258 ns), output register clock to output (1.018 ns) and ODDRX1F (0.739 to 0.743 ns). The clock pin reaches its DCCA in 0.25 ns (nextpnr's routing), and the global network from the DCCA to an I/O register takes 0.5 to 1.0 ns, with 0.3 ns between two clocks of one PLL and 20 to 30 ps a DELAYG tap (all assumed). The global network maximum is an assumed pin-to-pin clock to output of 5.4 ns for a primary clock, less the database's delays on that path (0.970 + 0.25 + 1.018 + 2.193 ns).

Host bridge. The bridge launches its data on the rising edge of the clock it drives. Times are measured from that edge at the bridge's pin, with a 10 ns period.

=================================================== ======== ======== ========
Bridge and board figure                             Min (ns) Max (ns) Source
=================================================== ======== ======== ========
bridge clock to output (data, ``rxf_n``, ``txe_n``) 1.0      7.0      assumed
bridge input setup                                  2.0               assumed
bridge input hold                                   0.5               assumed
board delay, clock or one signal                    0.3      0.8      assumed
=================================================== ======== ======== ========

The clock reaches the I/O registers ``C`` = 0.3 + 0.921 + 0.25 + 0.5 = 1.971 ns at the earliest and 0.8 + 0.970 + 0.25 + 1.0 = 3.020 ns at the latest.

- Into the card, with an input delay ``D``, setup slack is 10 + 1.971 - 0.317 - (7.0 + 0.8 + 0.970 + ``D``) = 2.884 - ``D`` and hold slack is 1.0 + 0.3 + 0.921 + ``D`` - 3.020 - 0.258 = ``D`` - 1.057. ``N`` taps give 0.020 ``N`` to 0.030 ``N`` ns, so both slacks are 0.5 ns at ``N`` = 79, which the top level sets (``BRIDGE_DELAY_TAPS``). Without a delay the hold slack is -1.06 ns.
- Out of the card, the data reaches the bridge's pins from 1.971 + 1.018 + 1.819 + 0.3 = 5.108 to 3.020 + 1.018 + 2.193 + 0.8 = 7.031 ns, so setup slack is 0.97 ns and hold slack 4.61 ns. The output enable enters no budget, because the port turns the bus only with ``oe_n`` high and a cycle between directions.

SDRAM. The clock pin is driven by an ODDRX1F 7.5 ns (270 degrees) behind ``sdram_clock``, and read data is taken on ``sdram_clock`` with no input delay. Times are measured from the launching edge at the I/O registers, so the global network drops out except for the 0.3 ns skew between the two PLL outputs. The SDRAM's figures are those of the SDRAM part's timing table (assumed), and the board adds 0.3 to 0.6 ns to each signal with at most 0.2 ns between two of them (assumed).

- A command is at its pad from 2.837 to 3.211 ns, and the clock edge that samples it from 10.058 to 10.436 ns. Setup slack at the SDRAM is (10.058 - 0.3) - (3.211 + 0.2) - ``tIS`` = 4.85 ns, hold slack (10 + 2.837) - (10.436 + 0.3 + 0.2) - ``tIH`` = 1.10 ns.
- Read capture at ``CL`` 3. The word is valid at the input register from 11.336 + 10 (``CL`` - 1) + 5.4 + 0.6 + 0.970 = 38.306 ns to 10.058 + 10 ``CL`` + 2.5 + 0.3 + 0.921 = 43.779 ns. The register samples at 40 ns (``CAPTURE_CYCLES`` 2), with 1.38 ns of setup slack and 3.52 ns of hold slack. At ``CL`` 2 the 6.0 ns access time leaves 0.78 ns of setup slack.

Flash. The 12.5 MHz SPI clock leaves through USRMCLK from a fabric register (0 to 5 ns, assumed), and ``flash_mosi`` changes two bridge cycles after its bit starts, three before the clock rises. With 2 ns of setup, 3 ns of hold and ``flash_miso`` at most 8 ns after the falling edge (all assumed), ``flash_mosi`` has 24.3 ns of setup and 44.3 ns of hold slack and ``flash_miso`` 54.1 ns of setup and at least 9.7 ns of hold slack.

nextpnr cannot check any path through a pad, the DELAYG or the USRMCLK, so every figure above is computed by hand at the database's one corner. The assumed global network delay of 0.5 to 1.0 ns is the largest open figure, and a board sweep of ``BRIDGE_DELAY_TAPS``, not made, would replace it.
