import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model.encoder import encode  # noqa: E402
from model.format import (  # noqa: E402
    GROUP_END_STATE, MAX_CLUSTERS, MAX_CODESTREAM, MAX_SEGMENT_SIZE, MAX_SEGMENTS, Cluster,
    EntropyCode, Header, HybridConfig, LZ77Settings, SegmentEntry, ceil4, context_count,
    write_section,
)
from model.synthetic import BlockProfile, materialize, synthetic_image  # noqa: E402

SINGLE = EntropyCode([0] * 144, [Cluster(HybridConfig(0, 0, 0), [512] + [0] * 63, 0)])


def codestream(sizes, width=8, height=8, planes=1, code=SINGLE):
    """One-plane image whose segments all code one empty block with a single-symbol table.

    A single symbol of frequency 512 leaves the rANS state unchanged, so a segment that
    starts with the group-end constant decodes to one zero count and ends cleanly. Longer
    segments carry zero padding after those four bytes.
    """
    section = write_section(code)
    header = Header(width=width, height=height, planes=planes, clusters=len(code.clusters),
                    flags=1 if code.lz77 else 0, section_size=len(section),
                    segment_count=len(sizes))
    offset = header.data_offset
    entries = []
    for size in sizes:
        entries.append(SegmentEntry(offset, size, 0, 0, 0, 0).pack())
        offset += ceil4(size)
    header.length = offset
    state = GROUP_END_STATE.to_bytes(4, "little")
    body = b"".join(state + bytes(ceil4(size) - 4) for size in sizes)
    data = (header.pack() + section + bytes(ceil4(len(section)) - len(section)) + b"".join(entries)
            + body)
    assert len(data) == header.length
    return data


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # the most segments an image may have
    with open(os.path.join(arguments.out, "segments_65535.bin"), "wb") as handle:
        handle.write(codestream([4] * MAX_SEGMENTS))

    # exactly 8 MiB, which the SDRAM side stores as length 0
    header_part = len(codestream([4]))
    sizes = [MAX_SEGMENT_SIZE] * 31
    used = header_part - 4 + 12 * 31 + sum(sizes)
    sizes.append(MAX_CODESTREAM - used)
    data = codestream(sizes)
    assert len(data) == MAX_CODESTREAM, len(data)
    with open(os.path.join(arguments.out, "length_8mib.bin"), "wb") as handle:
        handle.write(data)

    # The longest section the builder can be given: three planes, LZ77 settings and 36
    # explicit 64-symbol distributions at 7 bits a symbol, which the sum of 512 allows
    # at most. Cluster 0 is a single symbol, so the one segment still decodes cleanly.
    explicit = Cluster(HybridConfig(6, 0, 0), [8] * 64, 2)
    contexts = context_count(3)
    code = EntropyCode([0] * contexts,
                       [SINGLE.clusters[0]] + [explicit] * (MAX_CLUSTERS - 1),
                       LZ77Settings(63, HybridConfig(6, 0, 0)))
    with open(os.path.join(arguments.out, "section_worst.bin"), "wb") as handle:
        handle.write(codestream([4], width=8, height=8, planes=3, code=code))

    # A 24-group image in 3 planes of mostly empty blocks, whose section still codes 36
    # clusters: small images like it are where the builder limits the output rate.
    image = materialize(synthetic_image(768, 512, 3, "sparse", lambda plane, gx, gy: BlockProfile(
        density=0.004, decay=0.9, mean=1.0)))
    with open(os.path.join(arguments.out, "sparse_planes.bin"), "wb") as handle:
        handle.write(encode(image))


if __name__ == "__main__":
    main()
