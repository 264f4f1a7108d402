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
    ("handshake_far_reset_short_hold", "common/handshake.sv",
     [("    sync_bit destination_reset_sync (",
       "    sync_bit #(.STAGES(1)) destination_reset_sync (")],
     ["phases"], ["phases_release_fast_destination"]),
    # rings_read_late_in_flush left with the rings' link side. In its place,
    # the frame FIFO's read side keeps its count of heads read through a
    # flush, so it shows frames that the flush removed.
    ("frame_fifo_started_kept_in_flush", "common/frame_fifo.sv",
     [("            started_gray       <= '0;",
       "            started_gray       <= started_gray;")],
     ["frame_fifo", "skew_frame_fifo"], ["frame_fifo", "frame_fifo_fast_link", "skew_frame_fifo"]),
    # Ready that falls as the far reset asserts, between two near edges.
    ("fifo_ready_falls_with_read_reset", "common/dc_fifo.sv",
     [("    always_ff @(posedge write_clock or posedge write_reset) begin\n        if (write_reset) begin\n            write_ready <= 1'b0;",
       "    always_ff @(posedge write_clock or posedge write_reset or posedge read_reset) begin\n        if (write_reset || read_reset) begin\n            write_ready <= 1'b0;")],
     ["phases"], ["phases_image", "phases_request", "phases_fetch", "phases_acked"]),
    ("handshake_ready_falls_with_destination_reset", "common/handshake.sv",
     [("assign source_ready = source_idle && !destination_reset_seen;",
       "assign source_ready = source_idle && !destination_reset_seen && !destination_reset;")],
     ["phases"], ["phases_release", "phases_release_fast_source", "phases_release_fast_destination"]),
    # A word taken in the first write edges of a read reset that the flush
    # does not drop.
    ("fifo_window_word_kept", "common/dc_fifo.sv",
     [("        if (write_flush && read_flush_seen) begin\n            write_pointer <= '0;\n            write_gray    <= '0;",
       "        if (write_flush && read_flush_seen && !read_request_seen && write_owed) begin\n            write_pointer <= '0;\n            write_gray    <= '0;")],
     ["phases"], ["phases_image", "phases_request", "phases_fetch", "phases_acked"]),
    # A read reset that leaves the pointers alone, so words taken in its
    # first write edges come out.
    ("fifo_read_reset_keeps_words", "common/dc_fifo.sv",
     [("        if (read_reset)\n            read_request <= 1'b1;",
       "        if (read_reset)\n            read_request <= 1'b0;")],
     ["phases"], ["phases_image", "phases_request", "phases_fetch", "phases_acked"]),
    # A flush that clears neither pointer, so every word comes out, and the
    # first to fail is a word taken in a read reset.
    ("fifo_flush_keeps_words", "common/dc_fifo.sv",
     [("        if (write_flush && read_flush_seen) begin\n            write_pointer <= '0;",
       "        if (1'b0) begin\n            write_pointer <= '0;"),
      ("        if (write_flush_seen) begin\n            fetch_pointer <= '0;",
       "        if (1'b0) begin\n            fetch_pointer <= '0;")],
     ["phases"], ["phases_image", "phases_request", "phases_fetch", "phases_acked"]),
    # An acknowledge raised by the destination reset without a request.
    # Only the run at the real clocks fails, and the two fast-clock runs
    # pass with it.
    ("handshake_reset_acknowledge_unasked", "common/handshake.sv",
     [("        if (destination_resetting)\n            acknowledge <= request_seen;",
       "        if (destination_resetting)\n            acknowledge <= 1'b1;")],
     ["phases"], ["phases_release"]),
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
