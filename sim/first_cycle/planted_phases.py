#!/usr/bin/env python3
import argparse
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent

# FAULTS
# name, file under rtl/, [(text, replacement)], binaries, runs that must fail
FAULTS = [
    ("fifo_room_understated", "common/dc_fifo.sv",
     [("wire      room_after_push = write_used < pointer_t'(DEPTH - 1);",
       "wire      room_after_push = write_used < pointer_t'(DEPTH - 2);")],
     ["phases"], ["phases_image", "phases_request", "phases_fetch", "phases_acked"]),
    ("fifo_data_under_back_pressure", "common/dc_fifo.sv",
     [("        if (advance)\n            output_data <= fetch_data;",
       "        if (fetch_valid)\n            output_data <= fetch_data;")],
     ["phases"], ["phases_image", "phases_complete_fast_write"]),
    ("handshake_far_reset_two_stages", "common/handshake.sv",
     [("reset_sync #(.STAGES(3)) destination_reset_sync",
       "reset_sync #(.STAGES(2)) destination_reset_sync")],
     ["phases"], ["phases_release_fast_destination"]),
    # rings_read_late_in_flush left with the rings' link side. In its place,
    # the frame FIFO's read side keeps its count of heads read through a
    # flush, so it shows frames that the flush removed.
    ("frame_fifo_started_kept_in_flush", "common/frame_fifo.sv",
     [("            started_gray       <= '0;",
       "            started_gray       <= started_gray;")],
     ["frame_fifo", "skew_frame_fifo"], ["frame_fifo", "frame_fifo_fast_link", "skew_frame_fifo"]),
    # A binary read pointer passes every run with whole samples and fails
    # once its bits arrive apart.
    ("fifo_read_pointer_binary", "common/dc_fifo.sv",
     [("            read_gray     <= to_gray(fetch_pointer + 1'b1);",
       "            read_gray     <= fetch_pointer + 1'b1;"),
      ("        read_pointer_seen <= from_gray(read_gray_seen);",
       "        read_pointer_seen <= read_gray_seen;")],
     ["skew_phases"], ["skew_image", "skew_complete_fast_write", "skew_fetch", "skew_acked_fast_read"]),
]


def main() -> int:
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "sim" / "first_cycle" / "planted_phases")
    parser.add_argument("--only", help="run one fault by name")
    args = parser.parse_args()

    runs = subprocess.run(["make", "-s", "-C", str(HERE), "print-runs"], check=True,
                          capture_output=True, text=True).stdout.split()
    by_name = {run.split(":")[2]: run for run in runs}

    missed = []
    for name, path, edits, binaries, names in FAULTS:
        if args.only and name != args.only:
            continue
        work = args.build / name
        if work.exists():
            shutil.rmtree(work)
        shutil.copytree(ROOT / "rtl", work / "rtl")
        target = work / "rtl" / path
        source = target.read_text()
        if any(source.count(text) != 1 for text, _ in edits):
            print(f"FAIL {name}: a text to replace does not occur exactly once in rtl/{path}")
            missed.append(name)
            continue
        for text, replacement in edits:
            source = source.replace(text, replacement)
        target.write_text(source)

        # Every run of the fault is listed as a known failure, so run.sh
        # passes only when each one fails.
        known = work / "known.txt"
        known.write_text("".join(f"{run} planted {name}\n" for run in names))
        build = subprocess.run(["make", "-s", "-C", str(HERE), f"BUILD={work}", f"RTL_ROOT={work / 'rtl'}"]
                               + [f"{work}/{binary}/built" for binary in binaries], capture_output=True, text=True)
        if build.returncode != 0:
            print(f"FAIL {name}: build failed\n{build.stdout}{build.stderr}")
            missed.append(name)
            continue
        result = subprocess.run([str(HERE / "run.sh"), str(work), str(known)] + [by_name[run] for run in names],
                                capture_output=True, text=True)
        if result.returncode != 0:
            print(f"FAIL {name}: some runs passed with the fault planted")
            print(result.stdout)
            missed.append(name)
        else:
            print(f"caught {name}: {len(names)} of {len(names)} runs fail")

    if missed:
        print(f"planted: {len(missed)} faults not caught: {' '.join(missed)}")
        return 1
    print("planted: every fault caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
