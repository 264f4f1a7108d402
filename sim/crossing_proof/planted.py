#!/usr/bin/env python3
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
BUILD = Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "build" / "crossing_proof" / "planted"

# FAULTS
# name, text in flush_handshake.sv, replacement; resets_apart must fail on each
FAULTS = [
    ("clear_before_echo",
     "assign write_clear = write_flush && read_flush_seen;",
     "assign write_clear = write_flush;"),
    ("release_before_echo_falls",
     "            if (!read_flush_seen)\n                write_release <= 1'b0;",
     "            write_release <= 1'b0;"),
]

missed = []
for name, text, replacement in FAULTS:
    work = BUILD / name
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    source = (ROOT / "rtl" / "common" / "flush_handshake.sv").read_text()
    if source.count(text) != 1:
        print(f"FAIL {name}: the text to replace does not occur exactly once")
        missed.append(name)
        continue
    (work / "flush_handshake.sv").write_text(source.replace(text, replacement))
    shutil.copy(ROOT / "rtl" / "common" / "sync_bit.sv", work)
    shutil.copy(HERE / "flush_order.sv", work)
    script = (HERE / "flush_order.sby").read_text().replace("../../rtl/common/", "")
    (work / "flush_order.sby").write_text(script)
    result = subprocess.run(["sby", "-f", "flush_order.sby", "resets_apart"], cwd=work,
                            capture_output=True, text=True)
    if "DONE (FAIL" in result.stdout:
        print(f"caught {name}")
    else:
        print(f"FAIL {name}: resets_apart did not fail")
        missed.append(name)

if missed:
    print(f"planted: {len(missed)} faults not caught")
    sys.exit(1)
print("planted: every fault caught")
