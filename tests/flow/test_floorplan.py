import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))

import floorplan  # noqa: E402


def routed(tmp_path, cells):
    path = tmp_path / "routed.json"
    design = {"modules": {"diskos_top": {"cells": {
        name: {"type": cell_type, "attributes": {"NEXTPNR_BEL": bel} if bel else {}}
        for name, (cell_type, bel) in cells.items()}}}}
    path.write_text(json.dumps(design))
    return path


def run(path, layout):
    return subprocess.run([sys.executable, str(ROOT / "flow/floorplan.py"), str(path), "--layout", layout],
                          capture_output=True, text=True)


def cells_inside():
    # one cell for every prefix of the layout, at the centre of its region
    cells = {}
    for name, rectangles, prefixes in floorplan.LAYOUTS["rings"]:
        x0, y0, x1, y1 = rectangles[0]
        for number, prefix in enumerate(prefixes):
            cells[f"{prefix}.cell{number}_TRELLIS_FF_Q"] = ("TRELLIS_FF", f"X{(x0 + x1) // 2}/Y{(y0 + y1) // 2}/SLICEA")
    cells["clocks.engine_reset_TRELLIS_FF_Q"] = ("TRELLIS_FF", "X120/Y90/SLICEA")
    cells["core.sdram.fifo.ram"] = ("DP16KD", "X60/Y22/DP16KD")
    return cells


def test_cells_inside_their_regions_pass(tmp_path):
    result = run(routed(tmp_path, cells_inside()), "rings")
    assert result.returncode == 0, result.stdout
    assert "0 problems" in result.stdout


def test_cells_outside_their_regions_fail(tmp_path):
    cells = cells_inside()
    cells["core.engines[2].engine.loop.state1_TRELLIS_FF_Q"] = ("TRELLIS_FF", "X40/Y20/SLICEB")
    cells["core.sdram.fifo.slice"] = ("TRELLIS_COMB", "X60/Y22/SLICEA")
    cells["core.link.sender.a_word"] = ("TRELLIS_FF", "")
    result = run(routed(tmp_path, cells), "rings")
    assert result.returncode == 1
    for expected in ["1 cells of engine2 lie outside their region", "1 cells of sdram lie outside their region",
                     "core.engines[2].engine.loop.state1_TRELLIS_FF_Q of engine2 lies outside its region at X40/Y20",
                     "core.link.sender.a_word has no placement"]:
        assert expected in result.stdout, expected


def test_link_fifos_layout_names_every_cell_outside(tmp_path):
    # the flow's layout: the link and the frame FIFOs in one region, the carry stages free
    (x0, y0, x1, y1), = floorplan.LAYOUTS["fifos"][0][1]
    centre = f"X{(x0 + x1) // 2}/Y{(y0 + y1) // 2}/SLICEA"
    cells = {f"{prefix}.cell_TRELLIS_FF_Q": ("TRELLIS_FF", centre) for prefix in floorplan.LAYOUTS["fifos"][0][2]}
    cells.update({f"{prefix}_data_TRELLIS_FF_Q": ("TRELLIS_FF", "X60/Y60/SLICEA") for prefix in floorplan.LAYOUTS["fifos"][1][2]})
    assert run(routed(tmp_path, cells), "fifos").returncode == 0
    for number in range(3):
        cells[f"core.frame_fifos[1].fifo.ram_data_TRELLIS_FF_Q_{number}"] = ("TRELLIS_FF", f"X{x1 + 1}/Y{y0 + number}/SLICEB")
    result = run(routed(tmp_path, cells), "fifos")
    assert result.returncode == 1
    assert "3 cells of link lie outside their region" in result.stdout
    for number in range(3):
        assert f"core.frame_fifos[1].fifo.ram_data_TRELLIS_FF_Q_{number} of link lies outside its region" in result.stdout


def test_missing_netlist_prefix_or_layout_fails(tmp_path):
    assert run(tmp_path / "absent.json", "rings").returncode == 1
    cells = {name: cell for name, cell in cells_inside().items() if not name.startswith("core.host")}
    result = run(routed(tmp_path, cells), "rings")
    assert result.returncode == 1
    assert "prefix core.host matches no cell" in result.stdout
    assert run(routed(tmp_path, cells_inside()), "quarters").returncode == 1


def engine_tables_cells():
    cells = {}
    (x0, y0, x1, y1), = floorplan.LAYOUTS[floorplan.DEFAULT_LAYOUT][0][1]
    for prefix in floorplan.LAYOUTS[floorplan.DEFAULT_LAYOUT][0][2]:
        cells[f"{prefix}.cell_TRELLIS_FF_Q"] = ("TRELLIS_FF", f"X{(x0 + x1) // 2}/Y{(y0 + y1) // 2}/SLICEA")
    for prefix in floorplan.LAYOUTS[floorplan.DEFAULT_LAYOUT][1][2]:
        cells[f"{prefix}_data_TRELLIS_FF_Q"] = ("TRELLIS_FF", "X60/Y60/SLICEA")
    for name, rectangles, (x, y), prefixes in floorplan.PINS[floorplan.DEFAULT_LAYOUT]:
        cells[f"{prefixes[0]}.alias_memory.0.0"] = ("DP16KD", f"X{x}/Y{y}/DP16KD")
    cells["core.engines[0].engine.loop.windows[0].window_memory.0.0"] = ("DP16KD", "X100/Y70/DP16KD")
    cells["core.engines[0].engine.tables.map_memory.0.0"] = ("DP16KD", "X105/Y70/DP16KD")
    return cells


def test_engine_tables_pinned_in_their_quarters_pass(tmp_path):
    result = run(routed(tmp_path, engine_tables_cells()), floorplan.DEFAULT_LAYOUT)
    assert result.returncode == 0, result.stdout


def test_engine_table_block_in_another_quarter_fails(tmp_path):
    cells = engine_tables_cells()
    cells["core.engines[1].engine.tables.alias_blocks[0].alias_memory.0.0"] = ("DP16KD", "X71/Y46/DP16KD")
    cells["core.engines[3].engine.tables.alias_blocks[0].alias_memory.0.0"] = ("DP16KD", "X40/Y46/DP16KD")
    result = run(routed(tmp_path, cells), floorplan.DEFAULT_LAYOUT)
    assert result.returncode == 1
    assert ("hard block core.engines[3].engine.tables.alias_blocks[0].alias_memory.0.0 of tables3 lies outside "
            "its rectangles") in result.stdout
    assert "floorplan: 1 problems" in result.stdout
