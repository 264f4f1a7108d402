import argparse
import json
import os
import re
import sys
from collections import Counter
from pathlib import Path

# REGIONS
# Rectangles are in tile coordinates (x grows to the right, y downwards) and
# include both corners. Logic rows 10, 22, 34, 46, 58, 70 and 82 hold the
# multipliers (10, 34, 58) and the block RAMs (22, 46, 70, 82) instead of slices.
SDRAM = (8, 2, 104, 9)
SDRAM_RAMS = (55, 22, 75, 22)  # row 22 blocks for the SDRAM unit's four FIFOs
HOST = (108, 11, 124, 33)

LAYOUTS = {
    # every engine whole in its own quarter, control between the engine columns
    "units": [
        ("link", [(2, 35, 18, 93)], ["core.link", "phy"]),
        ("sdram", [SDRAM, SDRAM_RAMS], ["core.sdram"]),
        ("host", [HOST], ["core.host"]),
        ("control", [(54, 11, 71, 93)], ["core.control"]),
        ("engine0", [(19, 11, 53, 51)], ["core.engines[0]"]),
        ("engine1", [(72, 11, 107, 51)], ["core.engines[1]"]),
        ("engine2", [(19, 52, 53, 93)], ["core.engines[2]"]),
        ("engine3", [(72, 52, 107, 93)], ["core.engines[3]"]),
    ],
    # the output rings' read side runs on the link clock straight out of block
    # RAM, so every ring goes beside the link and the engines move right
    "rings": [
        ("link", [(2, 24, 30, 93)], ["core.link", "phy"] + [f"core.engines[{i}].engine.rings" for i in range(4)]),
        ("sdram", [SDRAM, SDRAM_RAMS], ["core.sdram"]),
        ("host", [HOST], ["core.host"]),
        ("control", [(59, 11, 76, 93)], ["core.control"]),
        ("engine0", [(31, 11, 58, 51)], ["core.engines[0]"]),
        ("engine1", [(77, 11, 107, 51)], ["core.engines[1]"]),
        ("engine2", [(31, 52, 58, 93)], ["core.engines[2]"]),
        ("engine3", [(77, 52, 107, 93)], ["core.engines[3]"]),
    ],
}

# The slot readers' write side runs on the SDRAM clock, so this variant leaves
# them to the placer between the SDRAM unit and their engine.
LAYOUTS["rings-free-readers"] = LAYOUTS["rings"] + [
    (None, [], [f"core.engines[{i}].engine.readers" for i in range(4)]),
]

# the link and the rings alone, which the static placer legalizes in minutes
LAYOUTS["link-only"] = LAYOUTS["rings"][:1]
LAYOUTS["none"] = []

# The link's reset flop and its synchronizer were placed beside the clock
# block, 8.7 ns of routing from the rings' flush logic, so they join the link.
LAYOUTS["link-reset"] = [
    ("link", [(2, 24, 30, 93)], LAYOUTS["rings"][0][2] + ["clocks.link_reset"]),
]

# The link region holds the link domain alone since the rings moved into the
# engine domain: the link, the four frame FIFOs with their block RAMs and
# their write stage next to the block RAMs, and the link reset. Columns 2 to
# 17 hold 21 block RAM sites in rows 46, 70 and 82 for the 18 that the FIFOs
# and the replay buffer use. Each FIFO's carry stage is left to the placer
# between its engine and the region, and the rings stay with their engines.
LINK_FIFOS = (2, 24, 17, 93)
LAYOUTS["fifos"] = [
    ("link", [LINK_FIFOS], ["core.link", "phy", "clocks.link_reset"] + [f"core.frame_fifos[{e}]" for e in range(4)]),
    (None, [], [f"core.frame_fifos[{e}].fifo.carry" for e in range(4)]),
]

# the link and its rings squeezed towards the pads, to shorten the framer's
# routes to the ring read ports and the sender
LAYOUTS["link-tight"] = [
    ("link", [(2, 36, 28, 93)], LAYOUTS["rings"][0][2]),
]

# the compact link region and a compact block for control in the middle of
# the die, between the four engines that it serves
LAYOUTS["link-control"] = LAYOUTS["link-tight"] + [
    ("control", [(50, 24, 81, 73)], ["core.control"]),
]

# Each engine's loop and tables alone, in a block of 24 columns around two
# block RAM rows and a multiplier row of its quarter. The legalizer then moves
# fewer cells than with whole units, and the loop cannot spread.
LOOPS = [(33, 21, 56, 47), (80, 21, 103, 47), (33, 57, 56, 83), (80, 57, 103, 83)]
LAYOUTS["loops"] = LAYOUTS["rings"][:1] + [
    (f"engine{i}", [LOOPS[i]], [f"core.engines[{i}].engine.loop", f"core.engines[{i}].engine.tables"])
    for i in range(4)
]
LAYOUTS["loops-sdram"] = LAYOUTS["loops"] + [LAYOUTS["rings"][1]]

# Layouts whose block RAMs and multipliers are fixed inside their regions
# before placement. Global placement then starts from cells that are already
# pulled towards their own region, which the legalizers need to finish.
ANCHORED = {"rings-anchored": "rings", "loops": "loops", "loops-sdram": "loops-sdram"}
# blocks of the engine loop, placed nearest the centre of their region
CENTRAL = (".loop.", ".tables.")

# PINNED HARD BLOCKS
# These layouts keep the link as the only logic region and fix every block RAM
# and multiplier by bel. Each group takes the free sites of its rectangles
# nearest its point, tables first, then the loop and the other blocks, each in
# name order. Groups are filled in list order, so a later group cannot take an
# earlier group's sites.
LINK = (2, 24, 30, 93)
PINS = {
    "anchors": [
        ("rings", [LINK], (16, 64), ["core.link"] + [f"core.engines[{i}].engine.rings" for i in range(4)]),
        ("sdram", [(58, 11, 64, 22)], (62, 22), ["core.sdram"]),
        ("host", [(112, 11, 124, 33)], (118, 22), ["core.host"]),
        ("control", [(58, 11, 75, 51)], (70, 34), ["core.control"]),
        ("engine0", [(31, 11, 55, 51)], (43, 34), ["core.engines[0]"]),
        ("engine1", [(78, 11, 111, 51), (112, 34, 124, 51)], (95, 34), ["core.engines[1]"]),
        ("engine2", [(31, 52, 64, 93)], (47, 70), ["core.engines[2]"]),
        ("engine3", [(69, 52, 124, 93)], (95, 70), ["core.engines[3]"]),
    ],
}
LAYOUTS["anchors"] = LAYOUTS["link-reset"]

# Control's parser, scheduler and FIFOs in a block under the SDRAM unit's
# FIFOs, between the engine quarters. The table builder stays free, because
# it writes all four engines' tables and the static legalizer has not
# finished with many more constrained cells than this.
LAYOUTS["anchors-control"] = LAYOUTS["link-reset"] + [
    ("control", [(54, 11, 87, 45)], ["core.control", "core.sdram.request_fifo"]),
    (None, [], ["core.control.builder"]),
]
PINS["anchors-control"] = [
    ("control", [(56, 11, 87, 45)], (72, 22), ["core.control"]) if group[0] == "control" else group
    for group in PINS["anchors"]
]
PIN_ORDER = (".tables.", ".loop.")

# ENGINE TABLE BLOCKS
# Left to the static placer, the alias blocks of three engines were strung
# along row 46 across the middle of the die, and router2 did not clear the
# overuse of their read buses. These layouts pin table blocks of each engine
# to the free sites nearest a point of its own quarter and leave every other
# hard block free. The committed one pins the ten alias blocks, the
# settings memory and the two multipliers, which otherwise landed up to 20
# columns from the alias blocks that feed them. The map memory stays free, because synthesis shares its
# write logic between the four engines, and with the map memories pinned in
# four quarters that logic was stretched across the die.
ENGINE_TABLES = [((19, 11, 62, 51), (44, 22)), ((63, 11, 124, 51), (96, 22)),
                 ((19, 52, 62, 93), (44, 76)), ((63, 52, 124, 93), (96, 76))]
TABLE_BLOCKS = {
    "fifos-tables": ["tables"],
    "fifos-alias": ["tables.alias_blocks"],
    "fifos-alias-settings": ["tables.alias_blocks", "tables.settings_memory"],
    "fifos-alias-multipliers": ["tables.alias_blocks", "tables.settings_memory", "loop.multiply_high", "loop.multiply_low"],
}
for layout_name, blocks in TABLE_BLOCKS.items():
    LAYOUTS[layout_name] = LAYOUTS["fifos"]
    PINS[layout_name] = [
        (f"tables{i}", [rectangle], point, [f"core.engines[{i}].engine.{block}" for block in blocks])
        for i, (rectangle, point) in enumerate(ENGINE_TABLES)
    ]
# layouts whose groups pin some hard blocks and leave the rest to the placer
PARTIAL_PINS = set(TABLE_BLOCKS)

LOGIC_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"}
SITE_TYPES = ("TRELLIS_COMB", "DP16KD", "MULT18X18D")
HARD_TYPES = ("DP16KD", "MULT18X18D")
MAX_LUT_FILL = 0.8
DEFAULT_LAYOUT = "fifos-alias-multipliers"


def inside(rectangle, x, y):
    x0, y0, x1, y1 = rectangle
    return x0 <= x <= x1 and y0 <= y <= y1


def choose(layout_name):
    layout_name = ANCHORED.get(layout_name, layout_name)
    if layout_name not in LAYOUTS:
        raise SystemExit(f"floorplan: FAIL unknown layout {layout_name}, known: {', '.join(LAYOUTS)}")
    layout = LAYOUTS[layout_name]
    # The longest matching prefix wins, so a block can leave its unit.
    prefixes = sorted(((prefix, name) for name, _, names in layout for prefix in names), key=lambda item: -len(item[0]))
    return layout, prefixes


def match(prefixes, cell_name):
    for prefix, name in prefixes:
        if cell_name.startswith(prefix) and cell_name[len(prefix):len(prefix) + 1] in ("", ".", "[", "_"):
            return prefix, name
    return None, None


def allowed(rectangles, bel_type, x, y):
    """The first rectangle takes every bel, the later ones only hard blocks."""
    if inside(rectangles[0], x, y):
        return True
    return bel_type in HARD_TYPES and any(inside(r, x, y) for r in rectangles[1:])


def constrain(ctx, layout_name):
    layout, prefixes = choose(layout_name)

    # DEVICE SITES
    sites = {name: Counter() for name, _, _ in layout if name}
    for name, rectangles, _ in layout:
        if name:
            ctx.createRectangularRegion(name, *rectangles[0])

    for bel in ctx.getBels():
        bel_type = str(ctx.getBelType(bel))
        if bel_type not in SITE_TYPES:
            continue
        location = ctx.getBelLocation(bel)
        for name, rectangles, _ in layout:
            if not name:
                continue
            if inside(rectangles[0], location.x, location.y):
                sites[name][bel_type] += 1
            elif allowed(rectangles, bel_type, location.x, location.y):
                ctx.addBelToRegion(name, bel)
                sites[name][bel_type] += 1

    # CELLS
    matched = Counter()
    used = {name: Counter() for name in sites}
    total = 0
    for cell_name, cell in ctx.cells:
        cell_type = str(cell.type)
        if cell_type not in LOGIC_TYPES:
            continue
        total += 1
        prefix, name = match(prefixes, cell_name)
        if prefix is None:
            continue
        matched[prefix] += 1
        if name:
            ctx.constrainCellToRegion(cell_name, name)
            used[name][cell_type] += 1

    # HARD BLOCK ANCHORS
    # Blocks of a region take its free sites nearest its centre, loop and
    # table blocks first, each group in name order.
    anchored = 0
    if layout_name in ANCHORED:
        # nextpnr's iterators do not nest, so comprehensions over ctx fail
        hard_cells = {}
        for cell_name, cell in ctx.cells:
            if str(cell.type) in HARD_TYPES:
                hard_cells[cell_name] = cell
        hard_sites = []
        for bel in ctx.getBels():
            bel_type = str(ctx.getBelType(bel))
            if bel_type in HARD_TYPES:
                location = ctx.getBelLocation(bel)
                hard_sites.append((bel_type, location.x, location.y, str(bel)))
        taken = set()
        for name, rectangles, _ in layout:
            if not name:
                continue
            x0, y0, x1, y1 = rectangles[0]
            centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
            for bel_type in HARD_TYPES:
                cells = sorted((cell_name for cell_name, cell in hard_cells.items()
                                if str(cell.type) == bel_type and match(prefixes, cell_name)[1] == name),
                               key=lambda cell_name: (not any(part in cell_name for part in CENTRAL), cell_name))
                nearest = sorted((abs(x - centre_x) + abs(y - centre_y), y, x, bel_name)
                                 for site_type, x, y, bel_name in hard_sites
                                 if site_type == bel_type and bel_name not in taken and allowed(rectangles, bel_type, x, y))
                for cell_name, (_, _, _, bel_name) in zip(cells, nearest):
                    hard_cells[cell_name].setAttr("BEL", bel_name)
                    taken.add(bel_name)
                    anchored += 1

    pinned, pin_problems = pin(ctx, layout_name) if layout_name in PINS else (0, [])

    # REPORT
    print(f"floorplan: layout {layout_name}")
    print(f"{'region':<9} {'x0':>4} {'y0':>4} {'x1':>4} {'y1':>4} {'LUT4 used':>10} {'sites':>6} {'fill':>5} "
          f"{'DP16KD':>9} {'MULT':>6}")
    problems = []
    for name, rectangles, _ in layout:
        if not name:
            continue
        x0, y0, x1, y1 = rectangles[0]
        luts, lut_sites = used[name]["TRELLIS_COMB"], sites[name]["TRELLIS_COMB"]
        fill = luts / lut_sites if lut_sites else float("inf")
        rams = f"{used[name]['DP16KD']}/{sites[name]['DP16KD']}"
        multipliers = f"{used[name]['MULT18X18D']}/{sites[name]['MULT18X18D']}"
        print(f"{name:<9} {x0:>4} {y0:>4} {x1:>4} {y1:>4} {luts:>10} {lut_sites:>6} {fill:>5.0%} {rams:>9} "
              f"{multipliers:>6}")
        if fill > MAX_LUT_FILL:
            problems.append(f"{name} fills {fill:.0%} of its LUT4 sites, more than {MAX_LUT_FILL:.0%}")
        for bel_type in HARD_TYPES:
            if used[name][bel_type] > sites[name][bel_type]:
                problems.append(f"{name} needs {used[name][bel_type]} {bel_type} and has {sites[name][bel_type]}")

    free = sum(matched[prefix] for prefix, name in prefixes if not name)
    print(f"floorplan: {sum(matched.values()) - free} of {total} logic cells constrained, {free} left free by layout, "
          f"{anchored + pinned} hard blocks anchored")

    for prefix, _ in prefixes:
        if not matched[prefix]:
            problems.append(f"prefix {prefix} matches no cell")
    problems += pin_problems
    if problems:
        raise SystemExit("floorplan: FAIL " + "; ".join(problems))


def pin_prefixes(layout_name):
    groups = PINS[layout_name]
    return sorted(((prefix, name) for name, _, _, names in groups for prefix in names), key=lambda item: -len(item[0]))


def pin_allowed(rectangles, x, y):
    return any(inside(rectangle, x, y) for rectangle in rectangles)


def pin(ctx, layout_name):
    groups = PINS[layout_name]
    prefixes = pin_prefixes(layout_name)
    problems = []

    hard_cells = {}
    for cell_name, cell in ctx.cells:
        if str(cell.type) in HARD_TYPES:
            hard_cells[cell_name] = cell
    hard_sites = []
    for bel in ctx.getBels():
        bel_type = str(ctx.getBelType(bel))
        if bel_type in HARD_TYPES:
            location = ctx.getBelLocation(bel)
            hard_sites.append((bel_type, location.x, location.y, str(bel)))

    members = {name: [] for name, _, _, _ in groups}
    for cell_name in sorted(hard_cells):
        _, name = match(prefixes, cell_name)
        if name is not None:
            members[name].append(cell_name)
        elif layout_name not in PARTIAL_PINS:
            problems.append(f"hard block {cell_name} is in no group")

    def rank(cell_name):
        order = [i for i, part in enumerate(PIN_ORDER) if part in cell_name]
        return (order[0] if order else len(PIN_ORDER), cell_name)

    # SITES
    taken = set()
    print(f"{'group':<9} {'point':>9} {'DP16KD':>9} {'MULT':>6}  rows")
    for name, rectangles, (point_x, point_y), _ in groups:
        counts = {}
        rows = Counter()
        for bel_type in HARD_TYPES:
            cells = sorted((cell_name for cell_name in members[name] if str(hard_cells[cell_name].type) == bel_type),
                           key=rank)
            nearest = sorted((abs(x - point_x) + abs(y - point_y), y, x, bel_name)
                             for site_type, x, y, bel_name in hard_sites
                             if site_type == bel_type and bel_name not in taken and pin_allowed(rectangles, x, y))
            counts[bel_type] = f"{len(cells)}/{len(nearest)}"
            if len(cells) > len(nearest):
                problems.append(f"group {name} needs {len(cells)} {bel_type} and has {len(nearest)} free")
            for cell_name, (_, y, _, bel_name) in zip(cells, nearest):
                hard_cells[cell_name].setAttr("BEL", bel_name)
                taken.add(bel_name)
                rows[y] += 1
        row_text = " ".join(f"y{y}:{count}" for y, count in sorted(rows.items()))
        print(f"{name:<9} {f'{point_x},{point_y}':>9} {counts['DP16KD']:>9} {counts['MULT18X18D']:>6}  {row_text}")
        if not members[name]:
            problems.append(f"group {name} holds no hard block")
    return len(taken), problems


# ROUTED CHECK
# Run as a script, the same layout is held against the placement of a
# routed netlist, so a placer that lets cells out of their regions fails.
BEL = re.compile(r"^X(\d+)/Y(\d+)/")


def check(routed, layout_name):
    layout, prefixes = choose(layout_name)
    rectangles = {name: boxes for name, boxes, _ in layout if name}
    try:
        design = json.loads(Path(routed).read_text())
        cells = next(iter(design["modules"].values()))["cells"]
    except (OSError, ValueError, KeyError, StopIteration) as error:
        return [f"cannot read cells from {routed}: {error}"]

    problems = []
    placed, outside, matched = Counter(), Counter(), Counter()
    examples = {}
    for cell_name, cell in cells.items():
        if cell.get("type") not in LOGIC_TYPES:
            continue
        prefix, name = match(prefixes, cell_name)
        if prefix is None:
            continue
        matched[prefix] += 1
        if not name:
            continue
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        location = BEL.match(bel)
        if not location:
            problems.append(f"{cell_name} has no placement")
            continue
        placed[name] += 1
        if not allowed(rectangles[name], cell["type"], int(location[1]), int(location[2])):
            outside[name] += 1
            examples.setdefault(name, f"{cell_name} at {bel}")
            problems.append(f"{cell_name} of {name} lies outside its region at {bel}")

    print(f"floorplan: layout {layout_name}, routed netlist {routed}")
    print(f"{'region':<9} {'cells':>7} {'outside':>8}  first outside")
    for name in rectangles:
        print(f"{name:<9} {placed[name]:>7} {outside[name]:>8}  {examples.get(name, '-')}")
        if outside[name]:
            problems.append(f"{outside[name]} cells of {name} lie outside their region")
        if not placed[name]:
            problems.append(f"region {name} holds no placed cell")
    for prefix, _ in prefixes:
        if not matched[prefix]:
            problems.append(f"prefix {prefix} matches no cell")
    if layout_name in PINS:
        problems += check_pins(cells, layout_name)
    return problems


def check_pins(cells, layout_name):
    groups = {name: rectangles for name, rectangles, _, _ in PINS[layout_name]}
    prefixes = pin_prefixes(layout_name)
    problems = []
    placed, outside = Counter(), Counter()
    for cell_name, cell in cells.items():
        if cell.get("type") not in HARD_TYPES:
            continue
        _, name = match(prefixes, cell_name)
        if name is None:
            if layout_name not in PARTIAL_PINS:
                problems.append(f"hard block {cell_name} is in no group")
            continue
        location = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not location:
            problems.append(f"{cell_name} has no placement")
            continue
        placed[name] += 1
        if not pin_allowed(groups[name], int(location[1]), int(location[2])):
            outside[name] += 1
            problems.append(f"hard block {cell_name} of {name} lies outside its rectangles")
    print(f"{'group':<9} {'blocks':>7} {'outside':>8}")
    for name in groups:
        print(f"{name:<9} {placed[name]:>7} {outside[name]:>8}")
        if not placed[name]:
            problems.append(f"group {name} holds no placed hard block")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", type=Path, help="routed netlist written by nextpnr --write")
    parser.add_argument("--layout", default=os.environ.get("FLOORPLAN", DEFAULT_LAYOUT))
    args = parser.parse_args()
    problems = check(args.routed, args.layout)
    for problem in problems:
        print(f"floorplan: FAIL {problem}")
    print(f"floorplan: {len(problems)} problems")
    sys.exit(1 if problems else 0)


if "ctx" in globals():
    constrain(ctx, os.environ.get("FLOORPLAN", DEFAULT_LAYOUT))  # noqa: F821
elif __name__ == "__main__":
    main()
