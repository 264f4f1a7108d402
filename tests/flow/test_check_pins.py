import csv
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests/cases/flow"


def check(lpf, constraints=ROOT / "constraints", source=ROOT / "rtl/top/diskos_top.sv"):
    return subprocess.run(
        [sys.executable, str(ROOT / "flow/check_pins.py"), str(lpf), "--source", str(source),
         "--constraints", str(constraints)],
        capture_output=True, text=True)


def constraints_with(tmp_path, pins=None, interfaces=None, refreeze=False):
    """A copy of the committed tables with some pin rows or the interface table replaced, and its LPF.
    With refreeze the copy's frozen pinout is written from its own pin table, so that only the plan
    checks object to the change."""
    folder = tmp_path / "constraints"
    shutil.copytree(ROOT / "constraints", folder)
    if pins:
        changed = {row["port"]: row for row in csv.DictReader(open(pins))}
        rows = list(csv.DictReader(open(folder / "pins.csv")))
        assert set(changed) <= {row["port"] for row in rows}
        with open(folder / "pins.csv", "w", newline="") as handle:
            writer = csv.DictWriter(handle, list(rows[0]), lineterminator="\n")
            writer.writeheader()
            writer.writerows(changed.get(row["port"], row) for row in rows)
    if interfaces:
        shutil.copy(interfaces, folder / "interfaces.csv")
    lpf = folder / "diskos.lpf"
    subprocess.run([sys.executable, str(ROOT / "flow/make_lpf.py"), "--constraints", str(folder),
                    "--output", str(lpf)], check=True)
    if refreeze:
        subprocess.run([sys.executable, str(ROOT / "flow/make_lpf.py"), "--constraints", str(folder),
                        "--freeze", str(folder / "pins.frozen.csv")], check=True)
    return folder, lpf


def test_committed_lpf_passes():
    result = check(ROOT / "constraints/diskos.lpf")
    assert result.returncode == 0, result.stdout
    assert "0 errors" in result.stdout


def test_bad_lpf_fails_on_every_planted_fault():
    result = check(ROOT / "tests/cases/flow/bad_pins.lpf")
    assert result.returncode == 1
    for expected in [
        "sdram_dq[5]: ball A4 is already used by sdram_dq[4]",
        "link_data_p[3]: V4 (PIOB) is not a true LVDS output site",
        "LVCMOS25 needs 2.5 V, bank 0 is 3.3 V",
        "bank 0 mixes 2.5 V",
        "bridge_rxf_n has no IO_TYPE",
        "flash_miso has no LOCATE",
        "bridge_clk: ball P26 is not a clock input pin",
        "complement ball P4 is already used by led[3]",
        "LOCATE names sdram_dqm[4], which is not a top-level port",
        "link_data_p[6]: LVCMOS25, the plan gives the link outputs LVDS",
    ]:
        assert expected in result.stdout, expected


def test_plan_holds_pin_table_edits_that_suit_their_banks(tmp_path):
    folder, lpf = constraints_with(tmp_path, pins=CASES / "bad_plan_pins.csv", refreeze=True)
    result = check(lpf, folder)
    assert result.returncode == 1
    assert "5 errors" in result.stdout, result.stdout
    for expected in [
        "link_data_p[6]: LVCMOS25, the plan gives the link outputs LVDS",
        "sdram_dq[0]: ball K26 is in bank 2, the plan puts the SDRAM in bank 0 or 1",
        "led[4]: LVCMOS33, the plan gives the board pins LVCMOS25",
        "led[4]: ball AB26 is in bank 3, the plan puts the board pins in bank 7",
        "flash_mosi: ball AK1 (D4/MOSI2/IO4) is not the configuration port's MOSI pin",
    ]:
        assert expected in result.stdout, expected


def test_plan_holds_the_interface_table(tmp_path):
    folder, lpf = constraints_with(tmp_path, interfaces=CASES / "bad_plan_interfaces.csv")
    result = check(lpf, folder)
    assert result.returncode == 1
    for expected in [
        "the interface table gives LINK LVCMOS25, the plan gives the link outputs LVDS",
        "the interface table gives LINK LVCMOS25, the plan gives the credit input LVDS",
        "the interface table gives FLASH LVCMOS25, the plan gives the flash LVCMOS33",
    ]:
        assert expected in result.stdout, expected


def test_plan_holds_the_link_directions(tmp_path):
    text = (ROOT / "rtl/top/diskos_top.sv").read_text()
    text, count = re.subn(r"\binput(\s+logic\s+)credit_p\b", r"output\1credit_p", text)
    assert count == 1
    source = tmp_path / "diskos_top.sv"
    source.write_text(text)
    result = check(ROOT / "constraints/diskos.lpf", source=source)
    assert result.returncode == 1
    assert "credit_p is an output, the plan's credit input are inputs" in result.stdout


def test_generated_lpf_is_current(tmp_path):
    output = tmp_path / "diskos.lpf"
    subprocess.run([sys.executable, str(ROOT / "flow/make_lpf.py"), "--constraints", str(ROOT / "constraints"),
                    "--output", str(output)], check=True)
    assert output.read_text() == (ROOT / "constraints/diskos.lpf").read_text()


def pin_row(port):
    return next(row for row in csv.DictReader(open(ROOT / "constraints/pins.csv")) if row["port"] == port)


def pins_file(tmp_path, rows):
    path = tmp_path / "changed_pins.csv"
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, ["port", "ball", "bank", "io_type", "options"], lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    return path


def test_frozen_pinout_matches_the_pin_table(tmp_path):
    frozen = tmp_path / "pins.frozen.csv"
    subprocess.run([sys.executable, str(ROOT / "flow/make_lpf.py"), "--constraints", str(ROOT / "constraints"),
                    "--freeze", str(frozen)], check=True)
    assert frozen.read_text() == (ROOT / "constraints/pins.frozen.csv").read_text()


def test_frozen_pinout_catches_a_ball_moved_within_its_bank(tmp_path):
    # A14 is a free plain I/O ball of bank 0, so only the frozen pinout objects.
    moved = dict(pin_row("sdram_dq[0]"), ball="A14")
    folder, lpf = constraints_with(tmp_path, pins=pins_file(tmp_path, [moved]))
    result = check(lpf, folder)
    assert result.returncode == 1
    assert "2 errors" in result.stdout, result.stdout
    assert "sdram_dq[0]: the pin table gives A14 (bank 0) LVCMOS33 SLEWRATE=FAST, the frozen pinout " \
           "B3 (bank 0) LVCMOS33 SLEWRATE=FAST" in result.stdout
    assert "sdram_dq[0]: the LPF gives A14 (bank 0)" in result.stdout


def test_frozen_pinout_catches_a_changed_buffer_setting(tmp_path):
    changed = dict(pin_row("sdram_dq[0]"), options="SLEWRATE=SLOW")
    folder, lpf = constraints_with(tmp_path, pins=pins_file(tmp_path, [changed]))
    result = check(lpf, folder)
    assert result.returncode == 1
    assert "2 errors" in result.stdout, result.stdout
    assert "the frozen pinout B3 (bank 0) LVCMOS33 SLEWRATE=FAST" in result.stdout


def test_frozen_pinout_catches_an_edited_lpf(tmp_path):
    text = (ROOT / "constraints/diskos.lpf").read_text()
    text, count = re.subn(r'(LOCATE COMP "sdram_dq\[0\]" SITE )"B3"', r'\1"A14"', text)
    assert count == 1
    lpf = tmp_path / "diskos.lpf"
    lpf.write_text(text)
    result = check(lpf)
    assert result.returncode == 1
    assert "1 errors" in result.stdout, result.stdout
    assert "sdram_dq[0]: the LPF gives A14 (bank 0)" in result.stdout


def test_missing_frozen_pinout_fails(tmp_path):
    folder, lpf = constraints_with(tmp_path)
    (folder / "pins.frozen.csv").unlink()
    result = check(lpf, folder)
    assert result.returncode == 1
    assert "cannot read the frozen pinout" in result.stdout
