#!/usr/bin/env python3
import sys

import planted

# name, file under rtl/, text, replacement, binary, runs that must fail
planted.FAULTS = [
    ("fifo_room_understated", "common/dc_fifo.sv",
     "wire      room_after_push = write_used < pointer_t'(DEPTH - 1);",
     "wire      room_after_push = write_used < pointer_t'(DEPTH - 2);",
     "phases", ["phases_image", "phases_request", "phases_fetch", "phases_acked"]),
    ("fifo_data_under_back_pressure", "common/dc_fifo.sv",
     "        if (advance)\n            output_data <= fetch_data;",
     "        if (fetch_valid)\n            output_data <= fetch_data;",
     "phases", ["phases_image", "phases_complete_fast_write"]),
    ("handshake_far_reset_two_stages", "common/handshake.sv",
     "reset_sync #(.STAGES(3)) destination_reset_sync",
     "reset_sync #(.STAGES(2)) destination_reset_sync",
     "phases", ["phases_release_fast_destination"]),
    ("rings_read_late_in_flush", "engine/output_rings.sv",
     "may_read      <= !read_busy && !busy_before[0] && !(request && run_cut);",
     "may_read      <= !busy_before[0] && !(request && run_cut);",
     "rings_phases", ["rings_phases", "rings_phases_fast_link"]),
]

if __name__ == "__main__":
    sys.exit(planted.main())
