import os
import re
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
from floorplan import DEFAULT_LAYOUT, allowed, choose, match  # noqa: E402

# The refinement after static placement swaps an unconstrained cell into a
# region without testing the region of the cell it displaces, which then
# lands just past the edge. Such cells go back inside before routing, each
# with the flop that its LUT feeds through the slice's DI path.
SLICE_BEL = re.compile(r"^(X\d+/Y\d+/SLICE[A-D])\.(K|FF)([01])$")
MOVABLE = {"TRELLIS_COMB", "TRELLIS_FF"}


def net_of(cell, port):
    try:
        return cell.ports[port].net
    except (KeyError, IndexError):
        return None


def partner(ctx, cell_name, cell):
    """The cell that shares the LUT-to-flop path, or None."""
    site, kind, index = SLICE_BEL.match(str(cell.bel)).groups()
    other_bel = f"{site}.{'FF' if kind == 'K' else 'K'}{index}"
    other = ctx.getBoundBelCell(other_bel)
    if other is None:
        return None
    other_name = str(other.name) if hasattr(other, "name") else str(other)
    other = ctx.cells[other_name]
    flop, lut = (other, cell) if kind == "K" else (cell, other)
    data, output = net_of(flop, "DI"), net_of(lut, "F")
    if data is not None and output is not None and data.name == output.name:
        return other_name
    return None


def movable(cell):
    if str(cell.type) not in MOVABLE:
        return False
    try:
        mode = str(cell.params["MODE"]).strip()
    except (KeyError, IndexError):
        mode = "LOGIC"
    return mode in ("LOGIC", "")


def place_group(ctx, group, rectangle, origin):
    """Bind the group to the nearest free slice inside the rectangle."""
    x0, y0, x1, y1 = rectangle
    tiles = sorted(((x, y) for x in range(x0, x1 + 1) for y in range(y0, y1 + 1)),
                   key=lambda tile: abs(tile[0] - origin[0]) + abs(tile[1] - origin[1]))
    old = {name: str(ctx.cells[name].bel) for name in group}
    for name in group:
        ctx.unbindBel(old[name])
    for x, y in tiles:
        for letter in "ABCD":
            for index in "01":
                targets = {}
                for name in group:
                    kind = "K" if str(ctx.cells[name].type) == "TRELLIS_COMB" else "FF"
                    targets[name] = f"X{x}/Y{y}/SLICE{letter}.{kind}{index}"
                try:
                    if not all(ctx.checkBelAvail(bel) for bel in targets.values()):
                        continue
                except Exception:
                    continue
                for name, bel in targets.items():
                    ctx.bindBel(bel, ctx.cells[name], STRENGTH_WEAK)  # noqa: F821
                if all(ctx.isBelLocationValid(bel, False) for bel in targets.values()):
                    return targets
                for bel in targets.values():
                    ctx.unbindBel(bel)
    for name, bel in old.items():
        ctx.bindBel(bel, ctx.cells[name], STRENGTH_WEAK)  # noqa: F821
    return None


def restore(ctx, layout_name):
    layout, prefixes = choose(layout_name)
    rectangles = {name: boxes for name, boxes, _ in layout if name}
    outside = []
    for cell_name, cell in ctx.cells:
        if str(cell.type) not in MOVABLE:
            continue
        _, name = match(prefixes, cell_name)
        if not name:
            continue
        location = ctx.getBelLocation(cell.bel)
        if not allowed(rectangles[name], str(cell.type), location.x, location.y):
            outside.append((cell_name, name, (location.x, location.y)))

    moved, kept = 0, []
    done = set()
    for cell_name, name, origin in outside:
        if cell_name in done:
            continue
        cell = ctx.cells[cell_name]
        group = [cell_name]
        other = partner(ctx, cell_name, cell)
        if other is not None:
            group.append(other)
        if not all(movable(ctx.cells[member]) for member in group):
            kept.append(f"{cell_name} (carry chain or RAM mode)")
            continue
        targets = place_group(ctx, group, rectangles[name][0], origin)
        done.update(group)
        if targets is None:
            kept.append(f"{cell_name} (no free slice)")
            continue
        moved += 1
        print(f"region_restore: {cell_name} to {targets[cell_name]}")
    print(f"region_restore: layout {layout_name}, {len(outside)} cells outside, {moved} moved, {len(kept)} kept")
    for line in kept:
        print(f"region_restore: kept {line}")


if "ctx" in globals():
    restore(ctx, os.environ.get("FLOORPLAN", DEFAULT_LAYOUT))  # noqa: F821
