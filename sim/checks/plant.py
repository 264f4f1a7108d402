#!/usr/bin/env python3
import argparse
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# A plant is caught only when its run fails with the named check's message.
# A line that no longer occurs exactly once is an error, not a pass.
# name: (file, line as it stands, line with the fault, testbench, run arguments, expected message)
PLANTS = {
    "busy_ignores_reader": (
        "engine/engine_loop.sv",
        "slot_busy[s] = busy[s] || !reader_idle[s];",
        "slot_busy[s] = busy[s];",
        "loop", "+seed=1", "slot check: slot_busy["),
    "busy_without_segment": (
        "engine/engine_loop.sv",
        "slot_busy[s] = busy[s] || !reader_idle[s];",
        "slot_busy[s] = !reader_idle[s];",
        "loop", "+seed=1", "with a segment owed its done beat"),
    "accept_before_done": (
        "engine/engine_loop.sv",
        "free <= ~busy_next & reader_idle;",
        "free <= ~busy_next & reader_idle | (done_valid ? 6'd1 << done_slot : 6'd0);",
        "engine", "+seed=6 +queue_rate=30 +assign_rate=80 +done_rate=40", "slot check: assignment of slot"),
    "accept_busy_reader": (
        "engine/engine_loop.sv",
        "free <= ~busy_next & reader_idle;",
        "free <= ~busy_next;",
        "engine", "+seed=6 +queue_rate=30 +assign_rate=80 +done_rate=40", "slot check: assignment of slot"),
    "start_unaccepted": (
        "engine/engine_loop.sv",
        "reader_start         <= assign_accept ? 6'd1 << assign_slot : 6'd0;",
        "reader_start         <= assign_valid ? 6'd1 << assign_slot : 6'd0;",
        "engine", "+seed=6 +queue_rate=30 +assign_rate=80 +done_rate=40", "slot check: start of reader"),
    "busy_without_slice": (
        "engine/engine.sv",
        "| (spare_valid ? spare_slot : 6'd0);",
        "| 6'd0;",
        "engine", "+seed=6 +queue_rate=30 +assign_rate=80 +done_rate=40", "slot check: slot_busy["),
    "reader_tail_bytes": (
        "engine/slot_reader.sv",
        "head_bytes[8*k +: 8] = 8'h00;",
        "head_bytes[8*k +: 8] = head[8*k +: 8];",
        "reader", "", "reader check: bits "),
    "reader_ready_early": (
        "engine/slot_reader.sv",
        "assign bits_ready = last_in || (usable && (low_valid || head_more));",
        "assign bits_ready = last_in || usable;",
        "reader", "", "reader check:"),
    "reader_left_head": (
        "engine/slot_reader.sv",
        "(open ? {1'b0, head_end} : 7'd0);",
        "{1'b0, head_end};",
        "reader", "", "reader check: bits_left"),
    "reader_left_head_engine": (
        "engine/slot_reader.sv",
        "(open ? {1'b0, head_end} : 7'd0);",
        "{1'b0, head_end};",
        "engine", "+seed=1", "reader check: bits_left"),
    "beat_data_frame": (
        "link/link_core.sv",
        "if (beat_entry[20]) begin",
        "if (beat_entry[20] || beat_entry[4]) begin",
        "link", "+seed=1", "beat check: beat of image"),
    "beat_data_frame_top": (
        "link/link_core.sv",
        "if (beat_entry[20]) begin",
        "if (beat_entry[20] || beat_entry[4]) begin",
        "top", "+test=smoke +verilator+seed+7", "beat check: beat of image"),
    "beat_twice": (
        "link/link_core.sv",
        "if (!acked_fence) begin\n                        beat_seq   <= beat_seq + 8'd1;",
        "if (!acked_fence) begin\n                        beat_seq   <= beat_seq;",
        "link", "+seed=1", "beat check:"),
    "beat_withdrawn": (
        "link/link_core.sv",
        "                if (acked_ready) begin\n                    acked_valid <= 1'b0;",
        "                if (1'b1) begin\n                    acked_valid <= 1'b0;",
        "link", "+seed=3 +segments=20 +frame_errors=300 +credit_errors=100 +acked_rate=50",
        "beat check: beat withdrawn"),
    "fence_early": (
        "link/link_core.sv",
        "FENCE_BEATS: if (fence_reached) begin",
        "FENCE_BEATS: if (1'b1) begin",
        "link", "+seed=11 +segments=30 +write=5 +fence_every=400 +acked_rate=60", "beat check: fence answer before"),
    "beat_in_reset": (
        "link/link_core.sv",
        "acked_valid   <= 1'b0;",
        "acked_valid   <= acked_valid;",
        "link", "+seed=10 +segments=20 +write=100 +acked_stop_at=4000 +acked_stop=4000 +link_reset_at=6000",
        "beat check: beat offered in link reset"),
}

# Faults that no testbench run reaches yet, with the reason. They stay in the
# table and are reported, and a catch of one is reported too.
KNOWN_MISSES = {
    "accept_busy_reader": "no run presents a waiting assignment while the slot's reader still discards",
}

LINK_FILES = ["common/sync_bit.sv", "common/reset_sync.sv", "common/flush_handshake.sv", "common/frame_fifo.sv",
              "top/reset_copy.sv", "link/link_types.sv", "link/link_credit_receiver.sv",
              "link/link_sender.sv", "link/link_framer.sv", "link/link_core.sv"]
READER_FILES = ["common/reset_sync.sv", "common/sync_bit.sv", "common/dc_fifo.sv", "engine/slot_reader.sv"]
CHECKS = ROOT / "sim" / "checks"


def engine_stimulus(out):
    """The engine testbenches' stimulus, written as run_engine.sh writes it."""
    cases = out.parent / "engine_cases"
    stimulus = cases / "stimulus.txt"
    if not stimulus.exists():
        cases.mkdir(parents=True, exist_ok=True)
        codestreams = sorted(str(path) for path in (ROOT / "tests/cases").glob("*/*.bin"))
        with open(cases / "summary.txt", "w") as summary:
            subprocess.run([sys.executable, str(ROOT / "sim/engine/engine_cases.py"), "--out", str(cases),
                            "--codestream"] + codestreams, check=True, stdout=summary)
    return stimulus


def plant(name, out):
    path, line, fault, bench, arguments, message = PLANTS[name]
    rtl = out / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(ROOT / "rtl", rtl)
    text = (rtl / path).read_text()
    if text.count(line) != 1:
        sys.exit(f"{name}: the line to plant in occurs {text.count(line)} times in rtl/{path}")
    (rtl / path).write_text(text.replace(line, fault))

    verilator = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "3", "-O2",
                 "--Mdir", str(out / "obj"), "-o", str(out / "run")]
    if bench == "loop":
        sources = [ROOT / "sim/engine/engine_loop_tb.sv", CHECKS / "engine_loop_checks.sv"] \
            + [rtl / "engine" / f for f in ("engine_loop.sv", "engine_tables.sv", "engine_multiply.sv")]
        verilator += ["--top-module", "engine_loop_tb"]
        arguments = f"+stimulus={engine_stimulus(out)} {arguments}"
    elif bench == "engine":
        sources = [ROOT / "sim/engine/engine_tb.sv"] + sorted((rtl / "common").glob("*.sv")) \
            + [rtl / "top/reset_copy.sv"] + sorted((rtl / "engine").glob("*.sv")) \
            + [CHECKS / f"{check}.sv" for check in ("engine_port_checks", "engine_loop_checks", "slot_reader_checks")]
        verilator += ["--top-module", "engine_tb", "-Wno-WIDTH"]
        arguments = f"+stimulus={engine_stimulus(out)} {arguments}"
    elif bench == "reader":
        sources = [rtl / f for f in READER_FILES] + [CHECKS / "slot_reader_checks.sv", ROOT / "sim/engine_io/slot_reader_tb.sv"]
        verilator += ["--top-module", "slot_reader_tb", "--assert", "-Wno-TIMESCALEMOD"]
        arguments = "+verilator+seed+11 +write_period=10.0 +engine_period=11.111"
    elif bench == "link":
        sources = [rtl / f for f in LINK_FILES] + [CHECKS / "beat_port_checks.sv", ROOT / "sim/link/tb_link.sv"]
        verilator += ["--top-module", "tb_link", "--timescale", "1ns/1ps"]

    if bench == "top":
        binary = out / "sim/top/tb_top"
        build = subprocess.run(["make", "-C", str(ROOT / "sim"), str(binary), f"BUILD={out / 'sim'}",
                                f"RTL_ROOT={rtl}"], capture_output=True, text=True)
        command = [str(binary)]
        directory = ROOT
    else:
        build = subprocess.run(verilator + [str(s) for s in sources], capture_output=True, text=True)
        command = [str(out / "run")]
        directory = ROOT / "sim" / ("link" if bench == "link" else "engine")
    if build.returncode != 0:
        print(build.stdout[-2000:], build.stderr[-2000:])
        sys.exit(f"{name}: the planted copy does not build")
    log = out / "run.log"
    with open(log, "w") as handle:
        run = subprocess.run(command + arguments.split(), stdout=handle, stderr=subprocess.STDOUT, cwd=directory)
    text = log.read_text()
    reports = [line for line in text.splitlines() if message in line]
    passed = "\nPASS" in "\n" + text
    if reports and not passed and run.returncode != 0:
        print(f"{name}: caught, {reports[0].split('Assertion failed in ')[-1]}")
        return 1
    known = f", known miss: {KNOWN_MISSES[name]}" if name in KNOWN_MISSES else ""
    print(f"{name}: NOT CAUGHT (status {run.returncode}, {'PASS' if passed else 'no PASS'}, "
          f"{len(reports)} reports of '{message}'{known})")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="plants to run, all by default")
    parser.add_argument("--build", default=str(ROOT / "build/checks/plants"))
    parser.add_argument("--list", action="store_true", help="print the plant names")
    parser.add_argument("--expect-caught", action="store_true",
                        help="exit 0 only if every plant is caught, instead of failing as a planted run does")
    options = parser.parse_args()
    if options.list:
        print(" ".join(PLANTS))
        return
    names = options.names or list(PLANTS)
    for name in names:
        if name not in PLANTS:
            sys.exit(f"no plant {name}")
    caught = 0
    missed = []
    for name in names:
        out = pathlib.Path(options.build) / name
        out.mkdir(parents=True, exist_ok=True)
        if plant(name, out):
            caught += 1
        else:
            missed.append(name)
    unknown = [name for name in missed if name not in KNOWN_MISSES]
    print(f"{caught} of {len(names)} planted faults caught, {len(missed) - len(unknown)} known misses")
    if options.expect_caught:
        sys.exit(1 if unknown else 0)
    # A planted run fails when its check fires, as the unit run would.
    sys.exit(1 if caught == len(names) else 0)


if __name__ == "__main__":
    main()
