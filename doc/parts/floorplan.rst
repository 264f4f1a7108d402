Floorplan
---------

The floorplan gives one region of the die to the link and its reset flop, beside the link pins in bank 6, and places every other unit freely. ``flow/floorplan.py`` holds the layouts, runs in nextpnr with ``--pre-place``, and counts the cells outside their rectangle on the routed netlist.

In nextpnr's coordinates x runs from the left pins (0) to the right pins (126) and y from the top (0) to the bottom (95). Slices fill x 2 to 124 and y 2 to 93, eight LUT4 sites a tile, and seven rows hold hard blocks:

============== ========== ========
Rows (y)       Block      Sites
============== ========== ========
22, 46, 70, 82 DP16KD     52 a row, 208 in all
10, 34, 58     MULT18X18D 52 a row, 156 in all
============== ========== ========

The pins fix the edges: the link pairs on the left in bank 6 (y 47 to 92), the SDRAM on the top between x 4 and 94, the bridge on the right between y 11 and 53, and the flash at the bottom left.

The Makefile names the layout (``FLOORPLAN``) and the placer (``PLACER``, static). The committed layout, ``fifos-alias-multipliers``, has one region, x 2 to 17 and y 24 to 93 (8,320 LUT4 sites and 21 DP16KD sites in rows 46, 70 and 82), for ``core.link``, ``phy``, ``clocks.link_reset`` and the four ``core.frame_fifos[e]`` without their carry stages. The rings and movers stay with their engines.

Each engine's ten alias blocks, settings memory and two multipliers (in ``core.engines[e].engine``) are pinned before placement to the free sites nearest a point of its quarter, and other hard blocks are placed freely:

====== ========= ======== ======
Engine x         y        Point
====== ========= ======== ======
0      19 to 62  11 to 51 44, 22
1      63 to 124 11 to 51 96, 22
2      19 to 62  52 to 93 44, 76
3      63 to 124 52 to 93 96, 76
====== ========= ======== ======

Left free, the placer strung three engines' alias blocks on row 46, where router2 did not converge, and put multipliers up to 20 columns from them. The map memory stays free, since synthesis shares its write logic between the engines.

Before placement the script prints each region's fill (``floorplan.txt``) and stops nextpnr when a prefix matches no cell, when a region holds fewer DP16KD or MULT18X18D sites than its cells need, when a region's cells fill more than 80% of its LUT4 sites, and when the layout named in ``FLOORPLAN`` does not exist. After routing it fails on any cell outside its region, a pinned block outside its quarter, a constrained cell without a placement, a region with no placed cell and a prefix that matches no cell.

The checked rectangle is not widened for the cells that ``flow/region_restore.py`` moves back (Implementation flow), because that would hide the same fault in a real region.
