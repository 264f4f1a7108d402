import csv
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests/cases/flow"
sys.path.insert(0, str(ROOT / "flow"))

import check_crossings  # noqa: E402
from mutate import csv_sites  # noqa: E402


def run(script, *arguments):
    return subprocess.run([sys.executable, str(ROOT / "flow" / script), *map(str, arguments)],
                          capture_output=True, text=True)


def test_timing_report_passes_a_closed_run():
    result = run("timing_report.py", CASES / "timing_good")
    assert result.returncode == 0, result.stdout
    assert "engine_clock             90        97.31" in result.stdout


def test_timing_report_fails_on_misses_gaps_and_unparsed_lines():
    result = run("timing_report.py", CASES / "timing_bad")
    assert result.returncode == 1
    for expected in [
        "nextpnr exited with 1",
        "timing line not understood",
        "clock engine_clock reaches 84.10 MHz against 90 MHz",
        "clock board_clock has no timed paths",
        "clock stray_clock is timed but is not one of the specification's clocks",
        "clock bridge_clk was timed at 101 MHz, the specification's rate is 100 MHz",
        "hold violations",
    ]:
        assert expected in result.stdout, expected


def test_timing_report_fails_without_a_log(tmp_path):
    assert run("timing_report.py", tmp_path).returncode == 1


def test_seed_summary_needs_the_committed_seed_and_one_other(tmp_path):
    for seed, case in [(1, "timing_good"), (2, "timing_bad")]:
        folder = tmp_path / f"seed{seed}"
        folder.mkdir()
        for name in ("pnr.log", "status"):
            (folder / name).write_text((CASES / case / name).read_text())
    result = run("timing_report.py", "--summary", "--committed", "1", tmp_path / "seed1", tmp_path / "seed2")
    assert result.returncode == 1
    assert "none of the other seeds closes" in result.stdout


def test_check_crossings_fails_on_unlisted_and_unbounded_crossings():
    result = run("check_crossings.py", CASES / "bad_crossings_report.json")
    assert result.returncode == 1
    assert "unlisted crossing engine_clock -> link_clock" in result.stdout
    assert "exceeds one engine_clock period" in result.stdout
    assert "bit skew 12.70 ns exceeds 10.00 ns" in result.stdout
    assert "release_crossing.destination_data: 11.50 ns exceeds one sdram_clock period" in result.stdout


def test_check_crossings_fails_without_detailed_timing(tmp_path):
    report = tmp_path / "report.json"
    report.write_text('{"fmax": {}}')
    assert run("check_crossings.py", report).returncode == 1


def test_check_crossings_passes_every_specified_crossing_within_its_bound():
    result = run("check_crossings.py", CASES / "good_crossings_report.json")
    assert result.returncode == 0, result.stdout
    assert f"in {len(check_crossings.SPECIFIED)} groups, 0 problems" in result.stdout


def test_committed_rules_bound_every_specified_crossing():
    result = run("check_crossings.py", "--rules-only")
    assert result.returncode == 0, result.stdout


def test_bad_rules_fail_without_a_report():
    result = run("check_crossings.py", "--rules-only", "--rules", CASES / "bad_crossings.csv")
    assert result.returncode == 1
    for expected in [
        "the handshake word crossing has no bound (rule 'handshake' gives 'none')",
        "the FIFO write pointer crossing is a Gray bus, but rule 'level' does not bound its bit skew",
        "no rule lists the reset crossing",
        "bound 'two periods' is not understood",
    ]:
        assert expected in result.stdout, expected
    assert run("check_crossings.py").returncode == 1


def test_bad_rules_fail_with_a_report():
    result = run("check_crossings.py", CASES / "good_crossings_report.json", "--rules", CASES / "bad_crossings.csv")
    assert result.returncode == 1
    assert "the handshake word crossing has no bound" in result.stdout


def test_every_planted_crossing_fault_is_caught():
    lines = (ROOT / "flow/crossings.csv").read_text().splitlines()
    header = lines[0].split(",")
    rules, problems = check_crossings.read_rules(ROOT / "flow/crossings.csv")
    assert not problems
    faults = 0
    for index, rule in enumerate(rules, start=1):
        assert any(check_crossings.matches(rule, *crossing[1:6]) for crossing in check_crossings.SPECIFIED), \
            f"rule {rule['kind']!r} covers none of the specified crossings, so its loss would pass"
        for operator, mutated in csv_sites("crossings.csv", lines[index], header):
            changed = [] if mutated is None else [dict(zip(header, next(csv.reader([mutated]))))]
            assert check_crossings.check_rules(rules[:index - 1] + changed + rules[index:]), \
                f"{operator} on {lines[index]!r} passed"
            faults += 1
    assert faults == len(rules) + sum(rule["bound"] != "none" for rule in rules)


def test_check_skew_fails_on_spread_and_missing_pairs():
    result = run("check_skew.py", CASES / "bad_edge_delays.json", "--window-ps", "300")
    assert result.returncode == 1
    assert "spread 520.0 ps exceeds 300 ps" in result.stdout
    assert "link_data_p[13] is not clocked by an edge clock" in result.stdout
    assert "credit_p is on an edge clock but is not a link output pair" in result.stdout


def test_seed_summary_gives_every_clock_of_every_seed(tmp_path):
    for seed in (1, 2):
        folder = tmp_path / f"seed{seed}"
        folder.mkdir()
        for name in ("pnr.log", "status"):
            (folder / name).write_text((CASES / "timing_good" / name).read_text())
        (folder / "report.json").write_text(json.dumps({"detailed_net_timings": [
            {"net": "count", "event": "posedge $glbnet$engine_clock", "endpoints": [
                {"cell": "count_TRELLIS_FF_Q", "port": "DI", "event": "posedge $glbnet$engine_clock",
                 "delay": [0.612, 0.9]}]}]}))
    result = run("timing_report.py", "--summary", "--committed", "1", tmp_path / "seed1", tmp_path / "seed2")
    assert result.returncode == 0, result.stdout
    for seed in ("seed1", "seed2"):
        assert f"{seed}    engine_clock             90        97.31          0.835       0.612" in result.stdout
        assert f"{seed}    hold: no violation reported by nextpnr" in result.stdout
    (tmp_path / "seed2" / "report.json").unlink()
    result = run("timing_report.py", "--summary", "--committed", "1", tmp_path / "seed1", tmp_path / "seed2")
    assert result.returncode == 1
    assert "seed2 has no routed timing report" in result.stdout


def test_check_skew_needs_the_pad_route_of_every_pair(tmp_path):
    pads = [f"link_data_p[{i}]" for i in range(14)] + ["link_clock_p", "link_framing_p"]
    delays = {pad: {"edge_net": "edge_clock$eclk6_0", "clock_route_ns": 0.0, "output_route_ns": 0.1,
                    "delay_ns": 0.1, "pad_location": [0, 47 + 3 * i, 0]} for i, pad in enumerate(pads)}
    good = tmp_path / "edge_delays.json"
    good.write_text(json.dumps(delays))
    result = run("check_skew.py", good, "--window-ps", "300")
    assert result.returncode == 0, result.stdout
    assert "spread 0.0 ps over 16 pairs" in result.stdout
    delays["link_data_p[4]"]["output_route_ns"] = None
    bad = tmp_path / "no_pad_route.json"
    bad.write_text(json.dumps(delays))
    result = run("check_skew.py", bad, "--window-ps", "300")
    assert result.returncode == 1
    assert "link_data_p[4] has no routed path from its gearing to its pad" in result.stdout
