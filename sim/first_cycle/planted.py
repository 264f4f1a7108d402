#!/usr/bin/env python3
import argparse
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent

# FAULTS
# name, file under rtl/, text, replacement, binary, runs that must fail
FAULTS = [
    ("fifo_write_ready", "common/dc_fifo.sv",
     "        end else if (write_busy_next) begin\n            write_ready <= 1'b0;",
     "        end else if (write_busy_next) begin\n            write_ready <= room_after_hold;",
     "primitives", ["image", "request", "complete", "fetch", "sdram_events", "control_events"]),
    ("fifo_read_valid", "common/dc_fifo.sv",
     "assign read_valid = output_valid && !read_busy;",
     "assign read_valid = output_valid;",
     "primitives", ["image", "request", "complete", "fetch"]),
    ("fifo_read_reset_unseen", "common/dc_fifo.sv",
     "wire write_start = write_owed || read_request_seen;",
     "wire write_start = write_owed;",
     "primitives", ["image_phase", "request_fast_read", "fetch", "acked_fast_write"]),
    ("handshake_destination_reset_unseen", "common/handshake.sv",
     "assign source_ready = source_idle && !destination_reset_seen;",
     "assign source_ready = source_idle;",
     "primitives", ["release", "release_fast_destination"]),
    ("handshake_source_ready", "common/handshake.sv",
     "wire source_idle = !request && !acknowledge_seen && !source_reset;",
     "wire source_idle = !request && !acknowledge_seen;",
     "primitives", ["release", "ring_snapshot", "link_snapshot"]),
    ("snapshot_reset", "host/counter_snapshot.sv",
     "destination_counters <= '0;",
     "destination_counters <= destination_counters;",
     "primitives", ["ring_snapshot", "control_snapshot", "link_snapshot"]),
    # The rings' link side is gone with the output path change, and with it
    # the lines of rings_read_in_flush and rings_ready_in_flush. The two
    # engine-side faults follow their lines into the new rings.
    ("rings_room_in_reset", "engine/output_rings.sv",
     "ring_room <= '0;",
     "ring_room <= '1;",
     "output", ["output_engine_phases", "output_engine_fast_engine"]),
    ("rings_start_lost_in_flush", "engine/output_rings.sv",
     "            if (mark_start) begin",
     "            if (mark_start && !purging) begin",
     "output", ["output_engine_phases", "output_engine_fast_engine"]),
    ("frame_fifo_frame_in_flush", "common/frame_fifo.sv",
     "read_frame    <= !read_busy && (head_read ? unread_after : unread_now);",
     "read_frame    <= (head_read ? unread_after : unread_now);",
     "frame_fifo", ["frame_fifo", "frame_fifo_fast_engine"]),
    ("frame_fifo_room_in_flush", "common/frame_fifo.sv",
     "write_room <= !write_busy && used_next",
     "write_room <= used_next",
     "frame_fifo", ["frame_fifo", "frame_fifo_fast_link"]),
    ("frame_fifo_publish_every_entry", "common/frame_fifo.sv",
     "            if (ram_end) begin",
     "            if (1'b1) begin",
     "frame_fifo", ["frame_fifo", "frame_fifo_gaps"]),
    ("frame_fifo_room_limit", "common/frame_fifo.sv",
     "localparam int ROOM_LIMIT = 1024 - 64;",
     "localparam int ROOM_LIMIT = 1024 - 8;",
     "frame_fifo", ["frame_fifo_fast_engine", "frame_fifo_slow_read"]),
    ("mover_write_in_flush", "engine/frame_mover.sv",
     "    assign frame_write = write_out && !frame_flushing;",
     "    assign frame_write = write_out;",
     "output_link", ["output_link_phases", "output_link_held"]),
    ("mover_abort_index_zero", "engine/frame_mover.sv",
     "            head_index    = entry_abort_index;",
     "            head_index    = 8'd0;",
     "output", ["output_engine_phases", "output_engine_fast_engine"]),
    ("reader_flush_unseen", "engine/slot_reader.sv",
     "            if (fifo_flushing && active)\n                cut_next = 1'b1;\n",
     "",
     "reader", ["reader", "reader_fast_write"]),
    ("reader_active_through_reset", "engine/slot_reader.sv",
     "        if (reset) begin\n            active     <= 1'b0;",
     "        if (reset) begin\n            active     <= active;",
     "reader", ["reader", "reader_fast_engine"]),
    ("control_abort_request_late", "control/control_unit.sv",
     "    always_ff @(posedge engine_clock or posedge engine_reset) begin\n        if (engine_reset)\n            engine_abort_request <= 1'b1;",
     "    always_ff @(posedge engine_clock) begin\n        if (engine_reset)\n            engine_abort_request <= 1'b1;",
     "control", ["control", "control_fast_sdram"]),
    ("control_abort_without_ack", "control/control_unit.sv",
     "        else if (engine_ack_seen)\n            engine_abort_request <= 1'b0;",
     "        else\n            engine_abort_request <= 1'b0;",
     "control", ["control", "control_phase"]),
    ("control_done_ready_in_reset", "control/control_unit.sv",
     "assign done_ready = scheduler_reset ? 4'd0 : scheduler_done_ready;",
     "assign done_ready = scheduler_done_ready;",
     "control", ["control", "control_fast_engine"]),
    ("sdram_readers_not_cancelled", "sdram/sdram_ring.sv",
     "assign cancel_readers = engine_abort_request;",
     "assign cancel_readers = 1'b0;",
     "sdram", ["sdram", "sdram_fast_engine"]),
    ("sdram_send_in_engine_abort", "sdram/sdram_ring.sv",
     "wire        may_send      = memory_acknowledged && !engine_abort_request && !engine_abort_ack;",
     "wire        may_send      = memory_acknowledged;",
     "sdram", ["sdram", "sdram_phase"]),
    ("sdram_no_memory_abort", "sdram/sdram_ring.sv",
     "            memory_abort_request <= 1'b1;\n            memory_acknowledged  <= 1'b0;",
     "            memory_abort_request <= 1'b0;\n            memory_acknowledged  <= 1'b1;",
     "sdram", ["sdram", "sdram_fast_bridge"]),
    ("credit_idle_at_release", "link/link_credit_receiver.sv",
     "        if (link_reset) begin\n            high_run     <= '0;",
     "        if (link_reset) begin\n            high_run     <= 4'd12;",
     "credit", ["credit_fast_line", "credit_slow_line"]),
    ("credit_bad_message_taken", "link/link_credit_receiver.sv",
     "credit_valid <= message_done && good;",
     "credit_valid <= message_done;",
     "credit", ["credit_fast_line", "credit_same_rate"]),
    ("level_one_stage", "common/sync_bit.sv",
     "assign data_out = stage[STAGES-1];",
     "assign data_out = stage[0];",
     "primitives", ["memory_ready", "link_enable"]),
    ("host_sdram_events_through_reset", "host/host_unit.sv",
     "        .write_clock(sdram_clock),\n        .write_reset(sdram_reset),",
     "        .write_clock(sdram_clock),\n        .write_reset(1'b0),",
     "host", ["host", "host_fast_sdram"]),
    ("host_control_events_through_reset", "host/host_unit.sv",
     "assign control_event_ready = !control_hold && intake_ready;",
     "assign control_event_ready = intake_ready;",
     "host", ["host", "host_fast_engine"]),
    ("host_control_events_flushed_by_engine_reset", "host/host_unit.sv",
     "        .write_reset(control_write_reset),",
     "        .write_reset(engine_reset),",
     "host", ["host", "host_fast_engine"]),
    ("control_acked_through_link_reset", "control/control_unit.sv",
     ".write_clock(link_clock), .write_reset(link_reset),",
     ".write_clock(link_clock), .write_reset(1'b0),",
     "control", ["control", "control_fast_link"]),
    ("acked_fifo_write_ready", "common/dc_fifo.sv",
     "        end else if (write_busy_next) begin\n            write_ready <= 1'b0;",
     "        end else if (write_busy_next) begin\n            write_ready <= room_after_hold;",
     "primitives", ["acked", "acked_fast_read"]),
    ("control_link_reset_unmarked", "control/control_unit.sv",
     "link_touch     <= !engine_reset && link_reset_seen && !link_reset_was;",
     "link_touch     <= 1'b0;",
     "control", ["control", "control_slow_link"]),
]


def main() -> int:
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "sim" / "first_cycle" / "planted")
    parser.add_argument("--only", help="run one fault by name")
    args = parser.parse_args()

    runs = subprocess.run(["make", "-s", "-C", str(HERE), "print-runs"], check=True,
                          capture_output=True, text=True).stdout.split()
    by_name = {run.split(":")[2]: run for run in runs}

    missed = []
    for name, path, text, replacement, binary, names in FAULTS:
        if args.only and name != args.only:
            continue
        work = args.build / name
        if work.exists():
            shutil.rmtree(work)
        shutil.copytree(ROOT / "rtl", work / "rtl")
        target = work / "rtl" / path
        source = target.read_text()
        if source.count(text) != 1:
            print(f"FAIL {name}: the text to replace occurs {source.count(text)} times in rtl/{path}")
            missed.append(name)
            continue
        target.write_text(source.replace(text, replacement))

        # Every run of the fault is listed as a known failure, so run.sh
        # passes only when each one fails.
        known = work / "known.txt"
        known.write_text("".join(f"{run} planted {name}\n" for run in names))
        build = subprocess.run(["make", "-s", "-C", str(HERE), f"BUILD={work}", f"RTL_ROOT={work / 'rtl'}",
                                f"{work}/{binary}/built"], capture_output=True, text=True)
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
