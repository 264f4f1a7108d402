#!/usr/bin/env python3
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
BUILD = Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "build" / "crossing_proof" / "planted"

# FAULTS
# name, file in rtl/common, [(text, replacement)], script, task that must fail
FAULTS = [
    ("clear_before_echo", "flush_handshake.sv",
     [("assign write_clear = write_flush && read_flush_seen;",
       "assign write_clear = write_flush;")],
     "flush_order.sby", "resets_apart"),
    ("release_before_echo_falls", "flush_handshake.sv",
     [("        end else if (write_release) begin\n            if (!read_flush_seen) begin",
       "        end else if (write_release) begin\n            begin")],
     "flush_order.sby", "resets_apart"),
    # the release cut short by a write reset, as before the fix of row 40
    ("reset_ends_release", "flush_handshake.sv",
     [("        end else if (write_release) begin",
       "        end else if (write_release && !write_owed) begin")],
     "flush_order.sby", "any_resets"),
    # a read reset that drops the echo, as before the fix of row 40
    ("read_reset_drops_echo", "flush_handshake.sv",
     [("    always_ff @(posedge read_clock) begin\n        read_cleared <= write_flush_seen;\n        read_flush   <= write_flush_seen && read_cleared;\n    end",
       "    always_ff @(posedge read_clock or posedge read_reset) begin\n        if (read_reset) begin\n            read_cleared <= 1'b0;\n            read_flush   <= 1'b0;\n        end else begin\n            read_cleared <= write_flush_seen;\n            read_flush   <= write_flush_seen && read_cleared;\n        end\n    end")],
     "flush_order.sby", "any_resets"),
    ("fifo_clear_before_echo", "dc_fifo.sv",
     [("        if (write_flush && read_flush_seen) begin\n            write_pointer <= '0;",
       "        if (write_flush) begin\n            write_pointer <= '0;")],
     "fifo_order.sby", "fifo_resets"),
    ("fifo_release_before_echo_falls", "dc_fifo.sv",
     [("        end else if (write_release) begin\n            if (!read_flush_seen) begin",
       "        end else if (write_release) begin\n            begin")],
     "fifo_order.sby", "fifo_resets"),
    ("fifo_write_pointer_binary", "dc_fifo.sv",
     [("            write_gray    <= to_gray(write_pointer + 1'b1);",
       "            write_gray    <= write_pointer + 1'b1;"),
      ("        write_pointer_seen <= from_gray(write_gray_seen);",
       "        write_pointer_seen <= write_gray_seen;")],
     "fifo_order.sby", "fifo_stream"),
]

missed = []
for name, module, edits, script, task in FAULTS:
    work = BUILD / name
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    source = (ROOT / "rtl" / "common" / module).read_text()
    if any(source.count(text) != 1 for text, _ in edits):
        print(f"FAIL {name}: a text to replace does not occur exactly once in {module}")
        missed.append(name)
        continue
    for text, replacement in edits:
        source = source.replace(text, replacement)
    for copied in ("reset_sync.sv", "sync_bit.sv", "flush_handshake.sv", "dc_fifo.sv"):
        shutil.copy(ROOT / "rtl" / "common" / copied, work)
    for copied in ("flush_order.sv", "fifo_order.sv", "sync_bit_window.sv"):
        shutil.copy(HERE / copied, work)
    (work / module).write_text(source)
    (work / script).write_text((HERE / script).read_text().replace("../../rtl/common/", ""))
    result = subprocess.run(["sby", "-f", script, task], cwd=work, capture_output=True, text=True)
    if "DONE (FAIL" in result.stdout:
        step = [line for line in result.stdout.splitlines() if "failed" in line.lower() and "step" in line.lower()]
        print(f"caught {name}: {task} fails" + (f" ({step[0].split(': ', 1)[-1].strip()})" if step else ""))
    else:
        done = [line for line in result.stdout.splitlines() if "DONE" in line]
        print(f"FAIL {name}: {task} did not fail ({done[-1].strip() if done else 'no result'})")
        missed.append(name)

if missed:
    print(f"planted: {len(missed)} of {len(FAULTS)} faults not caught: {' '.join(missed)}")
    sys.exit(1)
print(f"planted: {len(FAULTS)} of {len(FAULTS)} faults caught")
