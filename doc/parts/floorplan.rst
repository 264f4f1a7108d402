Floorplan
---------

The floorplan gives one region of the die to the link, the four engines' output rings and the link's reset flop, beside the link pins in bank 6. Every other unit is placed freely.

``flow/floorplan.py`` holds the layouts. nextpnr runs it with ``--pre-place``, after packing, and the placer then holds the constrained cells to their rectangle. Run as a script on the routed netlist, the same file counts the cells that ended outside their rectangle.

Device grid
~~~~~~~~~~~

The script reads the grid from the chip database (``ctx.getBels``, ``getBelType``, ``getBelLocation``) and counts the sites of each region itself. On the LFE5U-85F in nextpnr's coordinates, x runs from the left pins (0) to the right pins (126) and y from the top pins (0) to the bottom pins (95). Slices fill x 2 to 124 and y 2 to 93, eight LUT4 sites a tile. Seven rows hold hard blocks instead of slices:

=============== ============ ====================
Rows (y)        Block        Sites
=============== ============ ====================
22, 46, 70, 82  DP16KD       52 a row, 208 in all
10, 34, 58      MULT18X18D   52 a row, 156 in all
=============== ============ ====================

A block RAM column sits every two or three tiles, so a region 24 tiles wide holds about 11 blocks a row. An engine needs 18 blocks for its loop and tables, six for its slot reader FIFOs and two multipliers, so an engine region must span two block RAM rows and one multiplier row.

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

LUT4 used counts the packed ``TRELLIS_COMB`` cells of the netlist at 96b6b5d. The region fills 55% of its sites.

The output rings are placed with the link, not with their engines, because their read side runs on the 150 MHz link clock and exchanges signals with the framer every cycle, while their write side has the engine clock's 11.1 ns for the route from the engine. The region also takes the link's reset flop and its synchronizer from the clock block, because otherwise the reset net to the rings' flush logic runs across the die (``runs/floorplan-144ad5b.md``, run 13).

The layout runs with the static placer. Neither of nextpnr's placers (0.11.1) finished a layout with a region for every unit, and HeAP placed the same netlist worse (``runs/floorplan-144ad5b.md``).

Other layouts
~~~~~~~~~~~~~

The script keeps the layouts that were tried, and the run records give their results. In an anchored layout the script fixes every block RAM and multiplier of a group to the free sites of its rectangles nearest its point, the tables first, then the loop's windows, then the slot readers' FIFOs, and after routing it checks that every pinned block lies in its group's rectangles. ``anchors`` keeps the link region alone and pins all 137 block RAMs and multipliers by bel (``runs/placement-anchors-80d73e4.md``). With one fetch word register for all 25 FIFOs the SDRAM clock missed on every seed of it, because with the reader FIFOs in their engines' quarters that net spans the die. Since the SDRAM unit keeps a copy of the word per FIFO group, the SDRAM clock passes on seeds 1 to 3 of ``anchors`` at 75a7636 (115.98, 103.94, 114.08 MHz), while the engine clock still misses (89.05, 87.92, 85.99 MHz against 90) and the link region check fails with 19 to 25 cells outside (``runs/sdram-fetch-copies-75a7636.md``, without the region restore). It is not committed. ``anchors-control`` adds a control region under the SDRAM FIFOs and did not legalize (``runs/placement-anchors-control-1b3d66a.md``).

Checks
~~~~~~

Before placement the script prints one row per region (its rectangle, the LUT4 cells placed in it against its sites, and the block RAMs and multipliers against the sites) and the number of constrained and anchored cells. ``make pnr`` keeps this table in ``floorplan.txt``. The script stops nextpnr with an error when:

- a prefix matches no cell, because a renamed instance would otherwise leave its unit free without a trace,
- a region holds fewer DP16KD or MULT18X18D sites than its cells need,
- a region's cells fill more than 80% of its LUT4 sites,
- the layout named in ``FLOORPLAN`` does not exist.

After routing, ``make pnr`` runs the script on the routed netlist with the same layout. It reads each logic cell's ``NEXTPNR_BEL``, matches the cell to its region by the same prefixes, and fails on any cell outside its region (for the extra rectangles of a region, only block RAMs and multipliers count as inside), on a constrained cell without a placement, on a region with no placed cell and on a prefix that matches no cell.

Limits
~~~~~~

- Only the link has a region. The engines, control and the SDRAM unit are placed freely, so their paths still cross long distances on some seeds.
- The placers leave a few cells just outside the link region. ``flow/region_restore.py`` moves them back before routing (Implementation flow), and on both seeds of c76473f the routed check then found 0 of 15,698 cells outside (``runs/pnr-region-restore.md``). Moving about 15 cells by one to eight tiles changed the engine and link clocks by several MHz, so closure is judged on the final netlist alone. The checked rectangle is not widened, because that would hide the same fault in a real region.
- Rings beside their engines have not been routed with the registered ring interface.
- Regions of different units may share block RAM sites (the SDRAM unit and control share row 22 in ``rings``). The placer resolves the sharing, and the site check counts the shared sites for both.
- The rectangles are sized on the netlists named above. A unit that grows must be checked against the printed fill.
