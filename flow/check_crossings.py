#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

from check_clocks import CLOCKS

ROOT = Path(__file__).resolve().parent.parent
BOUNDS = {"destination period", "none"}

# SPECIFIED CROSSINGS
# A capturing flop of every crossing in the specification's bound table, named as in the netlist, and the
# unbounded paths of the clock and reset block, the SPI clock and the credit pad. The rules must list each one and bound every one that
# the specification bounds, so that a lost or unbounded rule fails without a routed report.
SPECIFIED = [
    # crossing, from, to, net, capturing cell, port, bound
    ("FIFO write pointer", "sdram", "engine", "core.sdram.fetch.write_gray",
     "core.engine.fetch.write_gray_sync.stage[0]_TRELLIS_FF_Q", "DI", "Gray"),
    ("FIFO read pointer", "engine", "sdram", "core.engine.fetch.read_gray",
     "core.sdram.fetch.read_gray_sync.stage[0]_TRELLIS_FF_Q", "DI", "Gray"),
    ("FIFO flush", "sdram", "engine", "core.sdram.fetch.write_flush",
     "core.engine.fetch.write_flush_sync.stage[0]_TRELLIS_FF_Q", "M", "level"),
    ("FIFO flush echo", "engine", "sdram", "core.engine.fetch.read_flush",
     "core.sdram.fetch.read_flush_sync.stage[0]_TRELLIS_FF_Q", "M", "level"),
    ("FIFO flush request", "engine", "sdram", "core.engine.fetch.read_request",
     "core.sdram.fetch.read_request_sync.stage[0]_TRELLIS_FF_Q", "M", "level"),
    ("handshake request", "engine", "sdram", "core.sdram.release_crossing.request",
     "core.sdram.release_crossing.request_sync.stage[0]_TRELLIS_FF_Q", "M", "level"),
    ("handshake acknowledge", "sdram", "engine", "core.sdram.release_crossing.acknowledge",
     "core.sdram.release_crossing.acknowledge_sync.stage[0]_TRELLIS_FF_Q", "M", "level"),
    ("handshake word", "engine", "sdram", "core.sdram.release_crossing.held_data[3]",
     "core.sdram.release_crossing.destination_data_TRELLIS_FF_Q_3", "DI", "level"),
    ("frame FIFO frame count", "engine", "link", "core.frame_fifos[0].fifo.frames_gray",
     "core.frame_fifos[0].fifo.frames_sync.stage[0]_TRELLIS_FF_Q", "DI", "Gray"),
    ("frame FIFO read pointer", "link", "engine", "core.frame_fifos[0].fifo.read_gray",
     "core.frame_fifos[0].fifo.read_sync.stage[0]_TRELLIS_FF_Q", "DI", "Gray"),
    ("frame FIFO flush level", "engine", "link", "core.frame_fifos[0].fifo.flush.write_flush",
     "core.frame_fifos[0].fifo.flush.write_flush_sync.stage[0]_TRELLIS_FF_Q", "M", "level"),
    ("frame FIFO flush echo", "link", "engine", "core.frame_fifos[0].fifo.flush.read_flush",
     "core.frame_fifos[0].fifo.flush.read_flush_sync.stage[0]_TRELLIS_FF_Q", "M", "level"),
    ("frame FIFO flush request", "link", "engine", "core.frame_fifos[0].fifo.flush.read_request",
     "core.frame_fifos[0].fifo.flush.read_request_sync.stage[0]_TRELLIS_FF_Q", "M", "level"),
    ("frame FIFO read reset on the write side", "link", "engine", "core.fifo_read_reset[0]",
     "core.frame_fifos[0].fifo.flush.read_reset_sync.chain_TRELLIS_FF_Q", "LSR", None),
    ("frame FIFO write reset on the read side", "engine", "link", "core.fifo_write_reset[0]",
     "core.frame_fifos[0].fifo.flush.write_reset_sync.chain_TRELLIS_FF_Q", "LSR", None),
    ("acknowledged-segment FIFO write pointer", "link", "engine", "core.control.acked_fifo.write_gray",
     "core.control.acked_fifo.write_gray_sync.stage[0]_TRELLIS_FF_Q", "M", "Gray"),
    ("link reset into control", "link", "engine", "core.control.link_reset_level",
     "core.control.link_reset_sync.stage[0]_TRELLIS_FF_Q", "M", "level"),
    ("handshake destination reset on the source side", "sdram", "engine", "core.sdram_reset_copy[0]",
     "core.sdram.release_crossing.destination_reset_mark_TRELLIS_FF_Q", "LSR", None),
    ("reset", "board", "link", "clocks.link_reset_sync.reset_in",
     "clocks.link_reset_sync.chain_TRELLIS_FF_Q", "LSR", None),
    ("board reset", "<async>", "board", "clocks.board_reset",
     "clocks.start_reset_sync.chain_TRELLIS_FF_Q", "LSR", None),
    ("edge clock stop", "board", "<async>", "clocks.edge_stop", "clocks.edge_sync", "STOP", None),
    ("divider reset", "board", "<async>", "gearing_reset", "clocks.link_divider", "RST", None),
    ("gearing reset", "board", "link", "gearing_reset", "link_data_p[0]$tr_io$IOL", "LSR", None),
    ("control event FIFO write reset", "bridge", "engine", "bridge_reset",
     "core.host.control_event_fifo.write_reset_TRELLIS_FF_Q", "LSR", None),
    ("flash clock enable", "bridge", "<async>", "bridge_reset", "flash_clock_out", "PADDT", None),
    ("flash clock", "bridge", "<async>", "flash_clock", "flash_clock_out", "PADDO", None),
    ("credit pad", "<async>", "link", "credit_p$TRELLIS_IO_IN", "phy.credit_sample_TRELLIS_FF_Q", "DI", None),
]


def clock_name(event):
    name = re.sub(r"^(posedge|negedge) ", "", event)
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def matches(rule, source, sink, net, cell, port):
    return ((rule["source"] == "*" or rule["source"] == source) and
            (rule["destination"] == "*" or rule["destination"] == sink) and
            re.search(rule["net"], net) and re.search(rule["cell"], cell) and re.fullmatch(rule["port"], port))


def read_rules(path):
    columns = ["kind", "source", "destination", "net", "cell", "port", "bound", "reason"]
    problems = []
    try:
        with open(path, newline="") as handle:
            lines = [fields for fields in csv.reader(handle) if fields]
    except OSError as error:
        return [], [f"cannot read {path}: {error}"]
    if not lines or lines[0] != columns:
        return [], [f"{path}: columns {lines[0] if lines else []}, expected {columns}"]
    rules = []
    for number, fields in enumerate(lines[1:], start=2):
        if len(fields) != len(columns):
            problems.append(f"{path}:{number}: rule has {len(fields)} fields, expected {len(columns)}")
            continue
        rule = dict(zip(columns, fields))
        if rule["bound"] not in BOUNDS:
            problems.append(f"{path}:{number}: bound {rule['bound']!r} is not understood")
        for column in ("net", "cell", "port"):
            try:
                re.compile(rule[column])
            except re.error as error:
                problems.append(f"{path}:{number}: {column} pattern {rule[column]!r}: {error}")
                rule = None
                break
        if rule:
            rules.append(rule)
    return rules, problems


def check_rules(rules):
    """Problems with the rules against the specification's crossings."""
    problems = []
    for crossing, source, sink, net, cell, port, bound in SPECIFIED:
        rule = next((rule for rule in rules if matches(rule, source, sink, net, cell, port)), None)
        if rule is None:
            problems.append(f"no rule lists the {crossing} crossing ({source} to {sink}, {cell}.{port})")
        elif bound and rule["bound"] != "destination period":
            problems.append(f"the {crossing} crossing has no bound (rule {rule['kind']!r} gives {rule['bound']!r}), "
                            "the specification bounds it by one destination period")
        elif bound == "Gray" and rule["kind"] != "synchronizer":
            problems.append(f"the {crossing} crossing is a Gray bus, but rule {rule['kind']!r} does not bound "
                            "its bit skew")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=Path, nargs="?", help="nextpnr --report JSON with --detailed-timing-report")
    parser.add_argument("--rules", type=Path, default=ROOT / "flow/crossings.csv")
    parser.add_argument("--rules-only", action="store_true", help="check the rules alone, without a report")
    args = parser.parse_args()
    if (args.report is None) != args.rules_only:
        sys.exit("check_crossings: FAIL give a routed report or --rules-only")

    # RULES
    rules, problems = read_rules(args.rules)
    problems += check_rules(rules)
    if args.rules_only:
        for problem in problems:
            print(f"check_crossings: FAIL {problem}")
        print(f"check_crossings: {len(rules)} rules, {len(SPECIFIED)} specified crossings, {len(problems)} problems")
        sys.exit(1 if problems else 0)

    try:
        nets = json.loads(args.report.read_text())["detailed_net_timings"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"check_crossings: FAIL cannot read detailed net timings from {args.report}: {error}")

    names = {net: clock for clock, _, net, _, _ in CLOCKS}
    names["<async>"] = "<async>"
    period = {net: 1000.0 / mhz for _, _, net, mhz, _ in CLOCKS}

    # CROSSINGS
    groups = defaultdict(list)
    for entry in nets:
        source = clock_name(entry["event"])
        for endpoint in entry["endpoints"]:
            sink = clock_name(endpoint["event"])
            if source == sink:
                continue
            for clock in (source, sink):
                if clock not in names:
                    problems.append(f"clock {clock} is not one of the specification's clocks")
            rule = next((rule for rule in rules if matches(rule, names.get(source), names.get(sink), entry["net"],
                                                           endpoint["cell"], endpoint["port"])), None)
            if rule is None:
                problems.append(f"unlisted crossing {source} -> {sink}: net {entry['net']} "
                                f"to {endpoint['cell']}.{endpoint['port']}")
                continue
            bus = re.sub(r"(\.stage\[0\]|\.destination_data).*", r"\1", endpoint["cell"])
            groups[(rule["kind"], source, sink, bus, rule["bound"])].append(endpoint["delay"])

    # BOUNDS
    print(f"{'kind':<18} {'from':<14} {'to':<14} {'bits':>4} {'max ns':>7} {'skew ns':>7} {'bound ns':>8}  endpoint")
    for (kind, source, sink, bus, bound), delays in sorted(groups.items()):
        latest = max(delay[1] for delay in delays)
        skew = latest - min(delay[0] for delay in delays)
        limit = None
        if bound == "destination period":
            if sink not in period:
                problems.append(f"{bus}: no period known for {sink}")
            else:
                limit = period[sink]
                if latest > limit:
                    problems.append(f"{bus}: {latest:.2f} ns exceeds one {sink} period ({limit:.2f} ns)")
                if kind == "synchronizer" and len(delays) > 1:
                    skew_limit = min(limit, period.get(source, limit))
                    if skew > skew_limit:
                        problems.append(f"{bus}: bit skew {skew:.2f} ns exceeds {skew_limit:.2f} ns")
        shown = f"{limit:8.2f}" if limit is not None else f"{'-':>8}"
        print(f"{kind:<18} {names.get(source, source):<14} {names.get(sink, sink):<14} {len(delays):>4} "
              f"{latest:>7.2f} {skew:>7.2f} {shown}  {bus}")

    for problem in sorted(set(problems)):
        print(f"check_crossings: FAIL {problem}")
    print(f"check_crossings: {sum(len(d) for d in groups.values())} crossing endpoints in {len(groups)} groups, "
          f"{len(set(problems))} problems")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
