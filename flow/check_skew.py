#!/usr/bin/env python3
import argparse
import csv
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CLOCK_PAIR = "link_clock_p"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("delays", type=Path, help="edge_delays.json written by flow/edge_delays.py")
    parser.add_argument("--window-ps", type=float, required=True, help="allowed spread of the routed delays")
    parser.add_argument("--pins", type=Path, default=ROOT / "constraints/pins.csv")
    args = parser.parse_args()

    problems = []
    try:
        delays = json.loads(args.delays.read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"check_skew: FAIL cannot read {args.delays}: {error}")

    rows = [row for row in csv.DictReader(open(args.pins))
            if row["port"].startswith("link_") and row["io_type"] == "LVDS"]
    pads = [row["port"] for row in rows]
    balls = {row["port"]: row["ball"] for row in rows}
    if len(pads) != 16:
        problems.append(f"the pin plan has {len(pads)} link output pairs, not 16")
    for pad in pads:
        if pad not in delays:
            problems.append(f"{pad} is not clocked by an edge clock")
    for pad in sorted(set(delays) - set(pads)):
        problems.append(f"{pad} is on an edge clock but is not a link output pair")
    if len({entry["edge_net"] for entry in delays.values()}) > 1:
        problems.append("the link pairs are split over several edge clocks")

    present = [pad for pad in pads if pad in delays]
    for pad in present:
        if delays[pad].get("output_route_ns") is None:
            problems.append(f"{pad} has no routed path from its gearing to its pad")
    clock = delays.get(CLOCK_PAIR, {}).get("delay_ns")
    if clock is None:
        problems.append(f"the forwarded clock pair {CLOCK_PAIR} has no routed delay")
    print(f"{'pair':<16} {'ball':<5} {'site':<9} {'clock route':>11} {'pad route':>9} {'total':>8} {'to clock':>8}  "
          "edge clock")
    for pad in present:
        entry = delays[pad]
        pad_route = entry.get("output_route_ns")
        shown = f"{1000 * pad_route:9.1f}" if pad_route is not None else f"{'-':>9}"
        offset = f"{1000 * (entry['delay_ns'] - clock):8.1f}" if clock is not None else f"{'-':>8}"
        site = entry.get("pad_location")
        site = f"X{site[0]}/Y{site[1]}" if site else "-"
        print(f"{pad:<16} {balls[pad]:<5} {site:<9} {1000 * entry.get('clock_route_ns', entry['delay_ns']):11.1f} {shown} "
              f"{1000 * entry['delay_ns']:8.1f} {offset}  {entry['edge_net']}")
    if present:
        times = [1000 * delays[pad]["delay_ns"] for pad in present]
        spread = max(times) - min(times)
        print(f"check_skew: spread {spread:.1f} ps over {len(present)} pairs, window {args.window_ps:g} ps")
        if spread > args.window_ps:
            problems.append(f"spread {spread:.1f} ps exceeds {args.window_ps:g} ps")

    for problem in problems:
        print(f"check_skew: FAIL {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
