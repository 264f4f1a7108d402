#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

from check_clocks import CLOCKS

# nextpnr keeps a period in whole picoseconds, so 150 MHz comes back as 150.01. A target further than this
# from the specification's rate means that the LPF has moved it.
TARGET_TOLERANCE_MHZ = 0.1

ROUTED = re.compile(r"^Info: Router\d time")
FMAX = re.compile(r"^(Info|ERROR): Max frequency for clock\s+'(?P<clock>[^']+)': (?P<achieved>[\d.]+) MHz "
                  r"\((?P<verdict>PASS|FAIL) at (?P<target>[\d.]+) MHz\)$")
NO_PATHS = re.compile(r"^Info: Clock '(?P<clock>[^']+)' has no interior paths$")
MAX_DELAY = re.compile(r"^Info: Max delay (?P<source>.+?)\s+-> (?P<sink>.+?)\s*: (?P<delay>[\d.]+) ns$")
HOLD_COUNT = re.compile(r"^(Info|Warning|ERROR): (?P<count>\d+) Hold/min time violations")
HOLD_PATH = re.compile(r"^(Info|Warning|ERROR): Hold/min time violation for (path|clock) '(?P<what>[^']+)'")
SUMMARY_LINE = re.compile(r"^(Info|Warning|ERROR): (Max |Clock '|\d+ Hold|Hold)")


def clock_name(event):
    name = re.sub(r"^(posedge|negedge) ", "", event)
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def read_run(run):
    """Returns (clocks, delays, hold, problems) for one place-and-route folder."""
    problems = []
    status_file, log_file = run / "status", run / "pnr.log"
    if not status_file.exists() or not log_file.exists():
        return {}, [], [], [f"{run}: status or pnr.log missing"]
    status = status_file.read_text().strip()
    if status != "0":
        problems.append(f"{run}: nextpnr exited with {status}")

    lines = log_file.read_text().splitlines()
    routed = [i for i, line in enumerate(lines) if ROUTED.match(line)]
    if not routed:
        return {}, [], [], problems + [f"{run}: no post-route timing section in pnr.log"]

    clocks, delays, hold = {}, [], []
    for line in lines[routed[-1] + 1:]:
        if match := FMAX.match(line):
            clocks[clock_name(match["clock"])] = (float(match["achieved"]), float(match["target"]), match["verdict"])
        elif match := NO_PATHS.match(line):
            clocks[clock_name(match["clock"])] = None
        elif match := MAX_DELAY.match(line):
            delays.append((clock_name(match["source"]), clock_name(match["sink"]), float(match["delay"])))
        elif match := HOLD_COUNT.match(line):
            hold.append(f"{match['count']} hold violations")
        elif match := HOLD_PATH.match(line):
            hold.append(match["what"])
        elif SUMMARY_LINE.match(line):
            problems.append(f"{run}: timing line not understood: {line}")
        elif line.startswith("ERROR"):
            problems.append(f"{run}: {line}")
    if not clocks:
        problems.append(f"{run}: no clock frequencies after routing")
    return clocks, delays, hold, problems


def shortest_paths(run):
    """Shortest routed arrival at any endpoint launched and captured by the same clock."""
    try:
        nets = json.loads((run / "report.json").read_text())["detailed_net_timings"]
    except (OSError, ValueError, KeyError):
        return {}
    shortest = {}
    for entry in nets:
        for endpoint in entry["endpoints"]:
            if endpoint["event"] == entry["event"] and entry["event"] != "<async>":
                clock = clock_name(entry["event"])
                shortest[clock] = min(shortest.get(clock, endpoint["delay"][0]), endpoint["delay"][0])
    return shortest


def judge(run):
    clocks, delays, hold, problems = read_run(run)
    rows = []
    for _, _, net, target, domain in CLOCKS:
        result = clocks.get(net, "missing")
        if result == "missing" or result is None:
            if domain == "fabric":
                problems.append(f"{run}: clock {net} has no timed paths in the report")
            rows.append((net, target, None, None, "no paths"))
            continue
        achieved, reported_target, verdict = result
        slack = 1000.0 / target - 1000.0 / achieved
        moved = abs(reported_target - target) > TARGET_TOLERANCE_MHZ
        if moved:
            problems.append(f"{run}: clock {net} was timed at {reported_target:g} MHz, "
                            f"the specification's rate is {target:g} MHz")
        if verdict != "PASS" or slack < 0:
            problems.append(f"{run}: clock {net} reaches {achieved:.2f} MHz against {target:g} MHz")
        rows.append((net, target, achieved, slack, "FAIL" if moved else verdict))
    unknown = sorted(set(clocks) - {net for _, _, net, _, _ in CLOCKS})
    for net in unknown:
        problems.append(f"{run}: clock {net} is timed but is not one of the specification's clocks")
    if hold:
        problems.append(f"{run}: hold violations: " + "; ".join(hold))
    return rows, delays, hold, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", type=Path)
    parser.add_argument("--summary", action="store_true", help="compare seeds instead of judging one run")
    parser.add_argument("--committed", help="seed that must pass in a summary")
    parser.add_argument("--save", action="store_true", help="also write timing.txt into the run folder")
    args = parser.parse_args()

    if not args.summary:
        if len(args.runs) != 1:
            sys.exit("timing_report: one run folder, or --summary")
        run = args.runs[0]
        rows, delays, hold, problems = judge(run)
        shortest = shortest_paths(run)
        report = [f"{'clock':<16} {'target MHz':>10} {'achieved MHz':>12} {'setup slack ns':>14} "
                  f"{'shortest ns':>11}  result"]
        for net, target, achieved, slack, verdict in rows:
            short = f"{shortest[net]:>11.3f}" if net in shortest else f"{'-':>11}"
            if achieved is None:
                report.append(f"{net:<16} {target:>10g} {'-':>12} {'-':>14} {short}  {verdict}")
            else:
                report.append(f"{net:<16} {target:>10g} {achieved:>12.2f} {slack:>14.3f} {short}  {verdict}")
        report.append(f"hold: {'no violation reported by nextpnr' if not hold else '; '.join(hold)}; "
                      "shortest ns is the shortest routed register-to-register arrival of the clock")
        for source, sink, delay in delays:
            report.append(f"max delay {source} -> {sink}: {delay:.2f} ns")
        report += [f"FAIL {problem}" for problem in problems]
        text = "\n".join(report) + "\n"
        if args.save:
            (run / "timing.txt").write_text(text)
        print(text, end="")
        sys.exit(1 if problems else 0)

    passed, unreported = {}, []
    print(f"{'run':<8} {'clock':<16} {'target MHz':>10} {'achieved MHz':>12} {'setup slack ns':>14} "
          f"{'shortest ns':>11}  result")
    for run in args.runs:
        rows, _, hold, problems = judge(run)
        shortest = shortest_paths(run)
        passed[run.name] = not problems
        if all(achieved is None for _, _, achieved, _, _ in rows) or not shortest:
            unreported.append(run.name)
        for net, target, achieved, slack, verdict in rows:
            short = f"{shortest[net]:>11.3f}" if net in shortest else f"{'-':>11}"
            if achieved is None:
                print(f"{run.name:<8} {net:<16} {target:>10g} {'-':>12} {'-':>14} {short}  {verdict}")
            else:
                print(f"{run.name:<8} {net:<16} {target:>10g} {achieved:>12.2f} {slack:>14.3f} {short}  {verdict}")
        print(f"{run.name:<8} hold: {'no violation reported by nextpnr' if not hold else '; '.join(hold)}")
        print(f"{run.name:<8} {'pass' if not problems else 'FAIL'}")
        for problem in problems:
            print(f"         {problem}")
    committed = f"seed{args.committed}"
    others = [name for name in passed if name != committed]
    failures = []
    if not passed.get(committed):
        failures.append(f"the committed seed {args.committed} does not close")
    if not any(passed[name] for name in others):
        failures.append("none of the other seeds closes")
    failures += [f"{name} has no routed timing report" for name in unreported]
    for failure in failures:
        print(f"timing_report: FAIL {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
