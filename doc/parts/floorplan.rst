Floorplan
---------

Every unit alone meets its clock with a third to spare, while the whole design misses the link clock, and on most seeds the engine clock, with paths that are mostly routing. ``flow/floorplan.py`` gives units a rectangle of the die near their pins. nextpnr runs it with ``--pre-place``, after packing, and the placer then holds the constrained cells to their rectangle. Run as a script on the routed netlist, the same file counts the cells that ended outside their rectangle.

Device grid
~~~~~~~~~~~

The script reads the grid from the chip database (``ctx.getBels``, ``getBelType``, ``getBelLocation``) and counts the sites of each region itself. On the LFE5U-85F in nextpnr's coordinates, x runs from the left pins (0) to the right pins (126) and y from the top pins (0) to the bottom pins (95). Slices fill x 2 to 124 and y 2 to 93, eight LUT4 sites a tile. Seven rows hold hard blocks instead of slices:

=============== ============ ====================
Rows (y)        Block        Sites
=============== ============ ====================
22, 46, 70, 82  DP16KD       52 a row, 208 in all
10, 34, 58      MULT18X18D   52 a row, 156 in all
=============== ============ ====================

A block RAM column sits every two or three tiles, so a region that is 24 tiles wide holds about 11 blocks a row. An engine's loop and tables need 18 blocks (six windows, ten alias blocks, the cluster map and the settings) and two multipliers, and its six slot reader FIFOs six more, so an engine region must span two block RAM rows and one multiplier row.

The pins fix the edges. The link pairs sit on the left in bank 6 (y 47 to 92), the SDRAM on the top between x 4 and 94, the bridge on the right between y 11 and 53, and the flash at the bottom left.

Committed layout
~~~~~~~~~~~~~~~~

The Makefile names the layout (``FLOORPLAN``) and the placer (``PLACER``). The committed layout, ``link-reset``, has one region:

========= ===================== ========================================= ========== ========== ======== ======
Region    Corners (x0 y0 x1 y1) Prefixes                                  LUT4 used  LUT4 sites DP16KD   MULT
========= ===================== ========================================= ========== ========== ======== ======
link      2 24 30 93            ``core.link``, ``phy``, the four          8,330      15,080     10/36    0/24
                                ``engine.rings``, ``clocks.link_reset``
========= ===================== ========================================= ========== ========== ======== ======

LUT4 used counts the packed ``TRELLIS_COMB`` cells of the netlist at 96b6b5d. The region fills 55% of its sites. It takes the link's reset flop and its synchronizer from the clock block, because the placer otherwise puts them beside the other reset flops near the top of the die, 8.7 ns of routing from the rings' flush logic.

The output rings are placed with the link, not with their engines. Their read port runs on the link clock straight from block RAM into the framer (``read_data`` has no register on the RAM side), and a 150 MHz cycle cannot also carry a route across the die. The ring's write side runs on the engine clock, which has 11.1 ns for the route from the engine.

Other layouts
~~~~~~~~~~~~~

The script holds the layouts that were tried. Each has its record in ``runs/``.

================== =============================================================================== ================
Layout             Regions                                                                         Constrained
                                                                                                   cells (144ad5b)
================== =============================================================================== ================
``units``          every unit whole, each engine with its rings in a quarter, control between the  68,719 (71c30e9)
                   engine columns, the link at x 2 to 18
``rings``          as ``units``, with the four rings in the link region (x 2 to 30, y 24 to 93)    68,816
                   and the engines moved right
``rings-anchored`` ``rings`` with every block RAM and multiplier fixed inside its region           68,816
``rings-free-``    ``rings`` with the slot readers left free                                       53,339 (71c30e9)
``readers``
``link-only``      the link region of ``rings`` alone                                              14,457
``link-reset``     ``link-only`` and the link's reset flop and synchronizer                        14,104 (96b6b5d)
``link-tight``     the link region narrowed to x 2 to 28 and y 36 to 93                            14,457
``link-control``   ``link-tight`` and control in x 50 to 81, y 24 to 73                            25,231
``loops``          the link region of ``rings``, and each engine's loop and tables in 24 columns   32,335
                   around two block RAM rows, hard blocks fixed
``loops-sdram``    ``loops`` and the SDRAM strip                                                   38,807
``none``           no region                                                                       0
================== =============================================================================== ================

In an anchored layout the script fixes every block RAM and multiplier of a region to the free sites nearest its centre, the loop and table blocks first, so that global placement pulls the rest of the unit towards its region.

Placers and regions
~~~~~~~~~~~~~~~~~~~

Neither of nextpnr's placers can place the whole-design layouts in this version (0.11.1).

- The static placer does not see regions in its global placement. Its legalizer then moves every constrained cell from the unconstrained position into its region, searching outwards in a slowly growing radius. It finishes ``link-only``, ``link-tight`` and ``link-control`` in minutes, but not ``rings`` (37 minutes at 71c30e9), ``rings-anchored`` (stopped after 9 minutes, which is not conclusive) or ``loops`` (31 minutes).
- HeAP clamps each solved position to the bounding box of the cell's region, and its legalizer only accepts sites inside the region. With the one region of ``link-only`` it finished. With the eight regions of ``rings`` and ``rings-anchored`` it stayed in its first legalization for 11 to 14 minutes, where the run without regions spends 46 s, and was stopped. Its spreading step does not know the regions, so it pushes cells out of them, and the legalizer's search window is centred on the cell's position.
- HeAP without regions, and with ``link-only``, placed worse than the static placer on the same netlist and seed (engine 84.0 and 80.5 MHz, SDRAM 67.1 and 81.5 MHz, link 96.5 and 99.2 MHz, against 95.1, 113.7 and 107.8 MHz).

Both placers leave a few constrained cells just outside their region: 5 and 4 cells of ``link-only`` with the static placer on two seeds, 16 with HeAP, 42 of ``link-tight``, 32 and 10 of ``link-control``, and 14 to 26 of the committed ``link-reset`` on its four seeds. Most lie in the column right of the region's edge.

Checks
~~~~~~

Before placement the script prints one row per region (its rectangle, the LUT4 cells placed in it against its sites, and the block RAMs and multipliers against the sites) and the number of constrained and anchored cells. ``make pnr`` keeps this table in ``floorplan.txt``. The script stops nextpnr with an error when:

- a prefix matches no cell, because a renamed instance would otherwise leave its unit free without a trace,
- a region holds fewer DP16KD or MULT18X18D sites than its cells need,
- a region's cells fill more than 80% of its LUT4 sites,
- the layout named in ``FLOORPLAN`` does not exist.

After routing, ``make pnr`` runs the script on the routed netlist with the same layout. It reads each logic cell's ``NEXTPNR_BEL``, matches the cell to its region by the same prefixes, and fails on any cell outside its region (for the extra rectangles of a region, only block RAMs and multipliers count as inside), on a constrained cell without a placement, on a region with no placed cell and on a prefix that matches no cell. It failed as it should on the unconstrained HeAP route checked against ``link-only`` (4,696 cells outside), and it fails on the committed layout's own routes because of the cells at the edge.

Limits
~~~~~~

- Only the link has a region. The engines, control and the SDRAM unit are placed freely, so their paths still cross long distances on some seeds (``runs/floorplan-144ad5b.md``).
- The placers do not hold every cell to its region, so the routed check fails on the committed layout. Widening the checked rectangle to pass would hide the same fault in a real region.
- Regions of different units may share block RAM sites (the SDRAM unit and control share row 22 in ``rings``). The placer resolves the sharing, and the site check counts the shared sites for both.
- The rectangles are sized on the netlists named above. A unit that grows must be checked against the printed fill.
