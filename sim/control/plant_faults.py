import argparse
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCHEDULER = "rtl/control/control_scheduler.sv"
UNIT = "rtl/control/control_unit.sv"

# The drain of a memory abort waits for every ready image's acknowledgements.
ALL_ACKED = " && ".join(f"(image_state[{t}] != IMAGE_READY || image_acked[{t}] >= image_segments[{t}])"
                        for t in range(8))

# FAULTS IN THE SCHEDULER
FAULTS = {
    "acked_wrap": ("""if (acked_match[t] && image_acked[t] != 16'hffff)""", """if (acked_match[t])"""),
    "retire_noack": ("""(image_acked[t] >= image_segments[t] || image_touched[t])""", """1'b1"""),
    "touched_nobit": ("""                                      event_mask | (16'(event_touched) << ABORTED)};""", """                                      event_mask};"""),
    "three_bits": ("""&& image_numbered[t] && image_link[t] == acked_image && acked_segment""",
                   """&& image_numbered[t] && image_link[t][2:0] == acked_image[2:0] && acked_segment"""),
    "counter_cleared": ("""            image_numbered <= '0;
            build_numbered <= 1'b0;""", """            image_numbered <= '0;
            build_numbered <= 1'b0;
            link_counter   <= '0;"""),
    "drain_acks": ("""                        && retire_state == RETIRE_SCAN && !status_valid)""",
                   """                        && retire_state == RETIRE_SCAN && !status_valid && """ + ALL_ACKED + ")"),
    "intake_no_tag": ("""held_valid && image_state[next_tag] == IMAGE_FREE""", """held_valid"""),
    "malformed_number": ("""                if (parsed_code == NONE) begin
                    image_state[parsed_tag]    <= IMAGE_READY;""", """                if (parsed_code != NONE)
                    link_counter <= link_counter + 4'd1;
                if (parsed_code == NONE) begin
                    image_state[parsed_tag]    <= IMAGE_READY;"""),
    "section_number": ("""                link_counter              <= link_counter - 4'd1;""", """"""),
    "touched_done": ("""{event_touched ? EVENT_ABORTED : EVENT_DONE, event_host,""", """{EVENT_DONE, event_host,"""),
    "touch_all": ("""&& (image_handed[t] != 16'd0 || (issue_valid && issue_tag == 3'(t))))""", """)"""),
    "acked_equal": ("""(image_acked[t] >= image_segments[t] || image_touched[t])""", """(image_acked[t] == image_segments[t] || image_touched[t])"""),
    "retire_race": ("""        && retire_state != RETIRE_LOOKUP && retire_state != RETIRE_EVENT;""", """        && retire_state != RETIRE_EVENT;"""),
    "number_order": ("""
                && (image_numbered[build_candidate] || (!number_blocked && !number_fenced[link_counter]));""",
                     """;"""),
    "retire_unended": ("""&& image_ended[t] == image_segments[t] && !held[t]""", """"""),
}

# FAULTS IN THE UNIT
UNIT_FAULTS = {
    "error_result1": ("""(done_result[e] == 2'd1 || done_result[e] == 2'd2)""", """(done_result[e] == 2'd2)"""),
}

# runs that must fail for each fault: prepared folder, test, seed
RUNS = {
    "acked_wrap": ["segments_65535:cases:1"],
    "retire_noack": ["groups_24:cases:1"],
    "touched_nobit": ["reset_sequence:link_reset:1"],
    "three_bits": ["reset_sequence:cases:1", "reset_sequence:link_reset:9", "reset_sequence:link_reset:12"],
    "counter_cleared": ["reset_sequence:engine_reset:1"],
    "drain_acks": ["reset_sequence:memory_reset:1"],
    "intake_no_tag": ["reset_sequence:link_pause:1"],
    "malformed_number": ["bad_table:cases:1", "bad_header:cases:1"],
    "section_number": ["bad_section:cases:1"],
    "touched_done": ["reset_sequence:link_reset:1"],
    "touch_all": ["reset_sequence:link_reset:1"],
    "acked_equal": ["reset_sequence:cases:1"],
    "retire_race": ["distributions:cases:2", "value_extremes:cases:17"],
    "number_order": ["reset_sequence:cases:1", "reset_sequence:cases:97"],
    "retire_unended": ["reset_sequence:link_reset:2"],
    "error_result1": ["end_state:cases:1"],
}


def build(name, work):
    os.makedirs(work, exist_ok=True)
    sources = {path: open(os.path.join(ROOT, path)).read() for path in (SCHEDULER, UNIT)}
    target, (old, new) = (UNIT, UNIT_FAULTS[name]) if name in UNIT_FAULTS else (SCHEDULER, FAULTS[name])
    if sources[target].count(old) != 1:
        raise RuntimeError(f"{name}: the text to change is not found once in {target}")
    sources[target] = sources[target].replace(old, new)
    for path, text in sources.items():
        with open(os.path.join(work, os.path.basename(path)), "w") as handle:
            handle.write(text)
    files = [os.path.join(ROOT, "rtl/common", name) for name in ("reset_sync.sv", "sync_bit.sv", "dc_fifo.sv")]
    files.append(os.path.join(ROOT, "rtl/top/reset_copy.sv"))
    files += [os.path.join(ROOT, "rtl/control", name) for name in ("alias_builder.sv", "control_parser.sv",
                                                                    "table_builder.sv")]
    files += [os.path.join(work, os.path.basename(path)) for path in (SCHEDULER, UNIT)]
    files.append(os.path.join(ROOT, "sim/control/tb_control.sv"))
    subprocess.run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "2", "-Wall", "-Wno-fatal",
                    "--assert", "-O2", "--top-module", "tb_control", "--Mdir", os.path.join(work, "obj"),
                    os.path.join(ROOT, "sim/control/waivers.vlt")] + files,
                   check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    return os.path.join(work, "obj", "Vtb_control")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", default=os.path.join(ROOT, "build/control/runs"),
                        help="folders prepared by run_tests.py")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/control/faults"))
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()

    # A fault counts as caught when any of its runs fails.
    missed = 0
    for name in arguments.names or list(RUNS):
        binary = build(name, os.path.join(arguments.work, name))
        caught_any = False
        for run in RUNS[name]:
            folder, test, seed = run.split(":")
            path = os.path.join(arguments.runs, folder)
            if not os.path.exists(os.path.join(path, "images.txt")):
                print(f"MISS  {name:<18} {run}: no prepared folder {path}")
                continue
            slow = 40 if folder == "reset_sequence" else (0 if folder == "segments_65535" else 2)
            done = subprocess.run([binary, f"+dir={path}", f"+test={test}", f"+seed={seed}", "+stall=20",
                                   f"+slow={slow}"], capture_output=True, text=True, timeout=1800)
            lines = [line for line in done.stdout.splitlines() if line.startswith(("ERROR", "FAIL"))]
            caught = any(line.startswith("FAIL") for line in lines)
            caught_any = caught_any or caught
            print(f"{'HIT ' if caught else 'MISS'}  {name:<18} {run}: {lines[0] if lines else 'not caught'}")
        missed += not caught_any
        print(f"{'PASS' if caught_any else 'FAIL'}  {name}")
    print(f"FAIL: {missed} faults not caught" if missed else "every planted fault caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
