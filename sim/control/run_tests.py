import argparse
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
IMAGE_ERRORS = {1: "BAD_MAGIC", 2: "BAD_HEADER", 3: "BAD_CONTEXT_MAP", 4: "BAD_DISTRIBUTION",
                5: "BAD_HYBRID_CONFIG", 6: "SECTION_OVERRUN", 7: "BAD_SEGMENT_TABLE",
                15: "TRUNCATED"}

# Codestreams strung together for the reset runs: many segments, several images in flight.
RESET_SEQUENCE = ["slots_busy", "groups_24", "back_to_back", "distributions", "basic", "groups_35",
                  "bad_table", "dense_split"]


def case_streams(cases, name):
    with open(os.path.join(cases, "manifest.json")) as handle:
        manifest = json.load(handle)
    for entry in manifest["cases"]:
        if entry["name"] == name:
            return [os.path.join(cases, stream["codestream"]) for stream in entry["streams"]]
    raise KeyError(name)


def small_cases(cases):
    with open(os.path.join(cases, "manifest.json")) as handle:
        manifest = json.load(handle)
    return [entry["name"] for entry in manifest["cases"] if entry["committed"]]


def prepare(work, name, streams):
    folder = os.path.join(work, name)
    done = subprocess.run([sys.executable, os.path.join(HERE, "prepare.py"), "--out", folder] + streams,
                          capture_output=True, text=True)
    if done.returncode:
        raise RuntimeError(f"prepare {name}: {done.stderr.strip()}")
    return folder


def simulate(binary, folder, test, seed, stall=20, slow=2, extra=()):
    done = subprocess.run([binary, f"+dir={folder}", f"+test={test}", f"+seed={seed}", f"+stall={stall}",
                           f"+slow={slow}", *extra],
                          capture_output=True, text=True, timeout=1800)
    with open(os.path.join(folder, f"{test}-{seed}.log"), "w") as handle:
        handle.write(done.stdout + done.stderr)
    passed = re.search(rf"^PASS {test}$", done.stdout, re.M) is not None
    summary = re.search(r"^assignments .*$", done.stdout, re.M)
    beats = re.search(r"^acknowledgements: (\d+) stray and (\d+) stale beats, (\d+) images with the aborted bit, "
                      r"list up to \d+, (\d+) extra beats", done.stdout, re.M)
    counted = re.search(r"^segment errors (\d+), model (\d+)$", done.stdout, re.M)
    builder = re.search(r"^builder jobs .*$", done.stdout, re.M)
    errors = re.findall(r"^ERROR .*$", done.stdout, re.M)
    if not summary or not builder:
        passed = False
        errors.append("ERROR no assignment or builder summary")
    text = f"{summary.group(0)}; {builder.group(0)}" if summary and builder else "no summary"
    if counted:
        text += f", segment errors {counted.group(1)}"
    if beats:
        text += (f", beats {beats.group(1)} stray {beats.group(2)} stale {beats.group(4)} extra,"
                 f" {beats.group(3)} aborted")
    return passed, text, errors


# A large image of short segments, then a small image that loads into every
# engine's other bank while the large one is still handed out. The slots are
# slow, so all 24 stay busy and the large image's segments queue behind them.
QUEUE_SEQUENCE = ["back_to_back", "groups_35"]


def queue_runs(arguments):
    streams = [stream for name in QUEUE_SEQUENCE for stream in case_streams(arguments.cases, name)]
    folder = prepare(arguments.work, "queue_beside_small", streams)
    results = []
    for seed in range(1, arguments.seeds + 1):
        passed, summary, errors = simulate(arguments.binary, folder, "cases", seed, slow=2000)
        beside = re.search(r", (\d+) queued beside a small image \((\d+) loaded\),", summary)
        if not beside or int(beside.group(2)) == 0:
            passed = False
            errors.append("ERROR no segment of the large image queued while the small image waits in the other bank")
        results.append((f"queue_beside_small seed {seed}", passed, summary, errors))
    return results


def masks(folder):
    found = set()
    with open(os.path.join(folder, "images.txt")) as handle:
        for line in handle:
            mask = int(line.split()[3], 16)
            found |= {code for code in range(16) if mask >> code & 1}
    return found


def corrupt_tables(source, target):
    """Copy a prepared run with one alias entry changed, which the testbench must catch."""
    os.makedirs(target, exist_ok=True)
    for name in ("images.txt", "segments.txt", "memory.hex"):
        with open(os.path.join(source, name)) as handle, open(os.path.join(target, name), "w") as out:
            out.write(handle.read())
    with open(os.path.join(source, "tables.txt")) as handle:
        lines = handle.read().split("\n")
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) == 4 and words[1] == "0":
            words[3] = f"{int(words[3], 16) ^ 0x8:09x}"
            lines[index] = " ".join(words)
            break
    with open(os.path.join(target, "tables.txt"), "w") as handle:
        handle.write("\n".join(lines))
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seeds", type=int, default=2)
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--queue", action="store_true", help="only the queue rule's runs")
    arguments = parser.parse_args()

    if not os.path.exists(os.path.join(arguments.cases, "manifest.json")):
        print(f"FAIL: no case set in {arguments.cases}")
        return 1

    results = []
    covered = set()
    names = [] if arguments.queue else arguments.only or small_cases(arguments.cases)
    for name in names:
        folder = prepare(arguments.work, name, case_streams(arguments.cases, name))
        for seed in range(1, arguments.seeds + 1):
            passed, summary, errors = simulate(arguments.binary, folder, "cases", seed)
            results.append((f"{name} seed {seed}", passed, summary, errors))
            if passed:
                covered |= masks(folder)

    if arguments.queue:
        results += queue_runs(arguments)
    elif not arguments.only:
        streams = [stream for name in RESET_SEQUENCE for stream in case_streams(arguments.cases, name)]
        folder = prepare(arguments.work, "reset_sequence", streams)
        for test in ("cases", "engine_reset", "engine_reset_load", "memory_reset", "link_reset", "link_pause"):
            for seed in range(1, arguments.seeds + 2):
                passed, summary, errors = simulate(arguments.binary, folder, test, seed, slow=40)
                results.append((f"reset_sequence {test} seed {seed}", passed, summary, errors))

        # Slow slots, so that every slot holds a queued next segment when the reset comes. A
        # memory abort must end the queued segments aborted, and the run must show that it did.
        for test in ("engine_reset", "memory_reset"):
            for seed in range(1, arguments.seeds + 1):
                passed, summary, errors = simulate(arguments.binary, folder, test, seed, slow=600,
                                                   extra=["+reset_queued"])
                queued = re.search(r"\((\d+) queued, (\d+) of them aborted\)", summary)
                if not queued or int(queued.group(1)) == 0 or (test == "memory_reset" and int(queued.group(2)) == 0):
                    passed = False
                    errors.append("ERROR no segment queued, or none aborted by the memory reset")
                results.append((f"reset_sequence {test} queued seed {seed}", passed, summary, errors))

        # A codestream of fewer than 32 bytes is refused before any read, in the cycle that takes
        # its job, so it must be reported under its own tag and not the one parsed before it.
        short = [stream for stream in case_streams(arguments.cases, "truncated") if os.path.getsize(stream) < 32]
        if short:
            streams = case_streams(arguments.cases, "basic") + short + case_streams(arguments.cases, "basic")
            folder = prepare(arguments.work, "short_after_image", streams)
            for seed in range(1, arguments.seeds + 1):
                passed, summary, errors = simulate(arguments.binary, folder, "cases", seed)
                results.append((f"short_after_image seed {seed}", passed, summary, errors))
        else:
            results.append(("short_after_image", False, "no truncated codestream under 32 bytes", []))

        # the format's limits: 65,535 segments, exactly 8 MiB stored as length 0, and the
        # longest section the builder can be given
        limits = os.path.join(arguments.work, "limit_streams")
        subprocess.run([sys.executable, os.path.join(HERE, "make_limits.py"), "--out", limits], check=True)
        for name in ("segments_65535", "length_8mib", "section_worst"):
            folder = prepare(arguments.work, name, [os.path.join(limits, f"{name}.bin")])
            passed, summary, errors = simulate(arguments.binary, folder, "cases", 1, slow=0)
            results.append((name, passed, summary, errors))

        # Six sparse 24-group images in a row, with segments that run for about as long
        # as their tokens take on a slot: one load an image, each writing all four engines.
        sparse = os.path.join(limits, "sparse_planes.bin")
        folder = prepare(arguments.work, "sparse_sequence", [sparse] * 6)
        passed, summary, errors = simulate(arguments.binary, folder, "cases", 1, stall=0, slow=280)
        results.append(("sparse_sequence", passed, summary, errors))

        # assignment rate with every slot free and no stalls
        folder = prepare(arguments.work, "fill", case_streams(arguments.cases, "slots_busy"))
        passed, summary, errors = simulate(arguments.binary, folder, "cases", 1, stall=0, slow=4000)
        results.append(("fill 24 slots, no stalls", passed, summary, errors))

        results += queue_runs(arguments)

        # the comparison must reject a table that differs from the model in one bit
        bad = corrupt_tables(os.path.join(arguments.work, "basic"), os.path.join(arguments.work, "planted"))
        passed, summary, errors = simulate(arguments.binary, bad, "cases", 1)
        caught = not passed and any("table" in error for error in errors)
        results.append(("planted table bit (must fail)", caught, "caught" if caught else "missed", errors))

    width = max(len(name) for name, *_ in results)
    for name, passed, summary, errors in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name:<{width}}  {summary}")
        if not passed:
            for error in errors[:5]:
                print(f"      {error}")

    failures = sum(1 for _, passed, *_ in results if not passed)
    if not arguments.only and not arguments.queue:
        missing = sorted(set(IMAGE_ERRORS) - covered)
        print("image error codes checked: " + ", ".join(IMAGE_ERRORS[code] for code in sorted(set(IMAGE_ERRORS) & covered)))
        if missing:
            print("image error codes never checked: " + ", ".join(IMAGE_ERRORS[code] for code in missing))
            failures += 1
    print(f"{len(results) - failures} of {len(results)} passed" if failures == 0 else f"FAIL: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
