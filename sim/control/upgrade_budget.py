import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model.cases import build_rate  # noqa: E402
from model.encoder import encode  # noqa: E402
from model.files import table_lines  # noqa: E402
from model.format import (  # noqa: E402
    GROUP_END_STATE, PROFILES, UPGRADE, Cluster, EntropyCode, Header, HybridConfig, LZ77Settings,
    SegmentEntry, ceil4, context_count, decode, decode_header, write_section,
)
from model.synthetic import BlockProfile, materialize, synthetic_image  # noqa: E402

sys.path.insert(0, os.path.dirname(__file__))
from run_tests import case_streams, corrupt_tables, simulate  # noqa: E402

RING = 1 << 25
ENGINE_HZ = 90e6
TOKEN_RATE = 340e6
SEGMENT_TOKENS = 256
SMALL_IMAGE_TOKENS = 18000

SINGLE = Cluster(HybridConfig(0, 0, 0), [512] + [0] * 63, 0)
EXPLICIT = Cluster(HybridConfig(6, 0, 0), [8] * 64, 2)

# Committed cases through the upgrade build's control unit, two of them profile 0
COMMITTED = ["profile1_all_clusters", "profile1_high_entropy", "profile1_lz77", "profile1_groups_24",
             "profile1_groups_35", "profile1_contexts", "profile1_bad_header", "basic", "all_clusters"]


# STREAMS
def one_segment_stream(planes, code, profile):
    """One 8x8 image whose single segment decodes an empty block with cluster 0."""
    section = write_section(code)
    header = Header(width=8, height=8, planes=planes, profile=profile, clusters=len(code.clusters),
                    flags=1 if code.lz77 else 0, section_size=len(section), segment_count=1)
    entry = SegmentEntry(header.data_offset, 4, 0, 0, 0, 0).pack()
    header.length = header.data_offset + 4
    data = (header.pack() + section + bytes(ceil4(len(section)) - len(section)) + entry
            + GROUP_END_STATE.to_bytes(4, "little"))
    assert len(data) == header.length
    return data


def worst_section(profile):
    """Three planes, LZ77 settings and every cluster but the first an explicit 64-symbol table."""
    clusters = PROFILES[profile].clusters
    code = EntropyCode([0] * context_count(3, profile), [SINGLE] + [EXPLICIT] * (clusters - 1),
                       LZ77Settings(63, HybridConfig(6, 0, 0)), profile)
    return one_segment_stream(3, code, profile)


def sparse_planes(profile):
    image = materialize(synthetic_image(768, 512, 3, "sparse", lambda plane, gx, gy: BlockProfile(
        density=0.004, decay=0.9, mean=1.0)))
    return encode(image, profile=profile)


def small_images(profile, count):
    streams = build_rate(505, 768, 512, 3, images=count, density=0.003, decay=0.8, mean=4.0,
                         format_profile=profile)
    return [data for data, _ in streams]


def bad_table(path):
    """The codestream with bit 2 of the last segment's plane byte set, a segment table error."""
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    header = Header.unpack(data)
    last = 32 + ceil4(header.section_size) + 12 * (header.segment_count - 1)
    data[last + 10] |= 0x04
    return bytes(data)


def write_table_errors(folder, cases):
    """Profile-1 images whose table fails, so that the builder checks their section without a load.

    The first and third have good sections (BAD_SEGMENT_TABLE), the second a map index of 40
    in its last context (BAD_CONTEXT_MAP), and each is followed by a good profile-1 image.
    """
    good = os.path.join(cases, "profile1_bad_header", "1.bin")
    paths = []
    for index, name in enumerate(["profile1_groups_24/0.bin", "profile1_bad_header/10.bin",
                                  "profile1_contexts/0.bin"]):
        path = os.path.join(folder, f"table_error_{index}.bin")
        with open(path, "wb") as handle:
            handle.write(bad_table(os.path.join(cases, name)))
        paths += [path, good]
    return paths


def write_streams(folder):
    os.makedirs(folder, exist_ok=True)
    made = {}
    for profile in (0, 1):
        made[f"worst_section_p{profile}"] = [worst_section(profile)]
        made[f"sparse_planes_p{profile}"] = [sparse_planes(profile)] * 6
        made[f"small_images_p{profile}"] = small_images(profile, 6)
    paths = {}
    for name, streams in made.items():
        paths[name] = []
        for index, data in enumerate(streams):
            path = os.path.join(folder, f"{name}_{index}.bin")
            with open(path, "wb") as handle:
                handle.write(data)
            paths[name].append(path)
    return paths


# PREPARED RUN FOLDERS
# The model's table dump carries no profile, so a profile-1 image gets bit 9
# of each map address and bit 24 of its image settings word here, as the
# control part of the specification gives them.
def prepare(folder, streams):
    os.makedirs(folder, exist_ok=True)
    base = RING - 256
    images, tables, segments, memory = [], [], [], []
    facts = []
    for number, path in enumerate(streams):
        with open(path, "rb") as handle:
            data = handle.read()
        image = decode(data, profiles=UPGRADE)
        parsed, _ = decode_header(data, UPGRADE)
        if not parsed.error:
            profile = parsed.header.profile
            for line in table_lines(parsed, 0):
                _, select, address, value = line.split()
                select, address, value = int(select, 16), int(address, 16), int(value, 16)
                if profile and select == 1:
                    address |= 1 << 9
                if profile and select == 3:
                    value |= 1 << 24
                tables.append(f"{number:x} {select:x} {address:03x} {value:09x}")
            code = parsed.entropy
            facts.append((profile, len(code.clusters), len(code.cluster_map), parsed.header.section_size,
                          image.token_count))
        images.append(f"{base:07x} {len(data):06x} {0x100 + number:04x} {image.error_mask:04x} "
                      f"{image.error:x} {len(image.segments):04x}")
        for segment in image.segments:
            segments.append(
                f"{number:x} {segment.index:04x} {segment.offset:06x} {segment.size:05x} "
                f"{segment.gx:02x} {segment.gy:02x} {segment.plane:x} {segment.first_row:x} "
                f"{segment.rows - 1:x} {segment.columns - 1:x} {segment.result:x} {segment.code:x}")
        memory.append(f"@{base:07x}")
        for index, byte in enumerate(data):
            if base + index == RING:
                memory.append("@0000000")
            memory.append(f"{byte:02x}")
        base = (base + ceil4(len(data))) % RING
    for name, lines in (("images.txt", images), ("tables.txt", tables),
                        ("segments.txt", segments), ("memory.hex", memory)):
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return facts


# BUDGET
def budget(cycles, tokens=SMALL_IMAGE_TOKENS):
    """Job time plus one 256-token segment time against the time an image of tokens lasts."""
    job_us = cycles / ENGINE_HZ * 1e6
    segment_us = 6 * SEGMENT_TOKENS / ENGINE_HZ * 1e6
    image_us = tokens / TOKEN_RATE * 1e6
    return job_us, segment_us, image_us, image_us - job_us - segment_us


def longest_job(summary):
    found = re.search(r"longest (\d+) cycles \(section (\d+) bytes\)", summary)
    average = re.search(r"(\d+) cycles a job on average", summary)
    return (int(found.group(1)), int(found.group(2)), int(average.group(1))) if found else (None, None, None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True, help="tb_control built with the upgrade build of control_unit")
    parser.add_argument("--cases", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seeds", type=int, default=2)
    parser.add_argument("--known", help="file of known failures, one run name and its reason a line")
    arguments = parser.parse_args()

    known = {}
    if arguments.known:
        with open(arguments.known) as handle:
            for line in handle:
                if line.strip():
                    name, _, reason = line.strip().partition(" ")
                    known[name] = reason

    results = []
    failures = 0
    paths = write_streams(os.path.join(arguments.work, "streams"))

    # committed cases, tokens and tables against the model
    for name in COMMITTED:
        folder = os.path.join(arguments.work, name)
        prepare(folder, case_streams(arguments.cases, name))
        for seed in range(1, arguments.seeds + 1):
            passed, summary, errors = simulate(arguments.binary, folder, "cases", seed)
            results.append((f"{name} seed {seed}", passed, summary, errors))

    # section checks of profile-1 images whose table fails
    folder = os.path.join(arguments.work, "profile1_table_errors")
    prepare(folder, write_table_errors(os.path.join(arguments.work, "streams"), arguments.cases))
    for seed in range(1, arguments.seeds + 1):
        passed, summary, errors = simulate(arguments.binary, folder, "cases", seed)
        results.append((f"profile1_table_errors seed {seed}", passed, summary, errors))

    # a table bit changed in a profile-1 image must fail
    planted = corrupt_tables(os.path.join(arguments.work, "profile1_all_clusters"),
                             os.path.join(arguments.work, "planted"))
    passed, summary, errors = simulate(arguments.binary, planted, "cases", 1)
    caught = not passed and any("table" in error for error in errors)
    results.append(("planted table bit, profile 1 (must fail)", caught, "caught" if caught else "missed", errors))

    # builder job time, one job at a time with no stalls
    print(f"{'run':<22}{'profile':>8}{'clusters':>9}{'contexts':>9}{'section':>8}{'tokens':>8}"
          f"{'longest':>9}{'average':>9}{'job us':>8}{'margin us':>10}  verdict")
    for name, streams in paths.items():
        folder = os.path.join(arguments.work, name)
        facts = prepare(folder, streams)
        passed, summary, errors = simulate(arguments.binary, folder, "cases", 1, stall=0, slow=280)
        results.append((name, passed, summary, errors))
        cycles, section, average = longest_job(summary)
        profile, clusters, contexts, _, tokens = facts[0]
        if cycles is None:
            failures += 1
            print(f"{name:<22}  no builder summary")
            continue
        job_us, segment_us, image_us, margin = budget(cycles)
        verdict = "-"
        if name.startswith("sparse") or name.startswith("small"):
            verdict = "meets" if margin >= 0 else "MISSES"
            if name in known and margin >= 0:
                verdict += ", listed as a known failure"
                failures += 1
            elif name in known:
                verdict += f", known failure: {known[name]}"
            elif margin < 0:
                failures += 1
        print(f"{name:<22}{profile:>8}{clusters:>9}{contexts:>9}{section:>8}{tokens:>8}{cycles:>9}{average:>9}"
              f"{job_us:>8.1f}{margin:>10.1f}  {verdict}")
        needed = (job_us + segment_us) * TOKEN_RATE / 1e6
        print(f"{'':<22}tokens an image needs at 340 M/s with 256-token segments: {needed:,.0f}")

    print(f"budget: {SMALL_IMAGE_TOKENS:,} tokens last {budget(0)[2]:.1f} us, a 256-token segment "
          f"{budget(0)[1]:.1f} us")
    width = max(len(name) for name, *_ in results)
    for name, passed, summary, errors in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name:<{width}}  {summary}")
        if not passed:
            failures += 1
            for error in errors[:5]:
                print(f"      {error}")
    print("upgrade_budget: " + (f"FAIL: {failures} failures" if failures else "every run passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
