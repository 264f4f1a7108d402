import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model.encoder import CoefficientImage, encode, zero_blocks  # noqa: E402
from model.files import token_text  # noqa: E402
from model.format import GROUP_END_STATE, UPGRADE, decode  # noqa: E402

# All-zero images of 128 group rows, one segment a group plane. With one
# cluster and the single symbol 0 every segment is its 4-byte state and one
# token a block, so the segments are 80, 128, and 256 and 16 tokens long.
SIZES = {
    "short80": (40, 16384, 3),
    "short128": (64, 16384, 3),
    "short256": (136, 16384, 1),
}
GROUP_TOKENS = 16384


def main():
    parser = argparse.ArgumentParser(description="all-zero images of short segments for the rate runs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--profile", type=int, choices=(0, 1), required=True)
    parser.add_argument("--copies", type=int, default=3)
    arguments = parser.parse_args()

    for size, (width, height, planes) in SIZES.items():
        name = f"{size}_p{arguments.profile}"
        folder = os.path.join(arguments.out, name)
        os.makedirs(folder, exist_ok=True)
        image = CoefficientImage(width, height, planes, zero_blocks(width, height, planes))
        data = encode(image, clusters=1, max_segment_tokens=GROUP_TOKENS, profile=arguments.profile)
        decoded = decode(data, profiles=UPGRADE)
        lengths = sorted({len(segment.tokens) for segment in decoded.segments})
        header = decoded.header
        group_planes = header.group_rows * header.group_columns * planes
        tokens = [token for segment in decoded.segments for token in segment.tokens]
        if decoded.error or header.clusters != 1 or len(decoded.segments) != group_planes or any(tokens):
            raise SystemExit(f"{name}: not an all-zero image of one segment a group plane")
        if any(segment.size != 4 or int.from_bytes(data[segment.offset:segment.offset + 4], "little")
               != GROUP_END_STATE for segment in decoded.segments):
            raise SystemExit(f"{name}: a segment other than its 4-byte state")

        # Three copies of one codestream, so the images run back to back.
        lines = []
        with open(os.path.join(folder, "0.bin"), "wb") as handle:
            handle.write(data)
        with open(os.path.join(folder, "0.tok"), "w") as handle:
            handle.write(token_text(decoded))
        for copy in range(arguments.copies):
            lines.append(f"{name} {copy} {name}/0.bin {name}/0.tok {len(data)}")
        with open(os.path.join(arguments.out, f"{name}.list"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        bits = 8.0 * len(data) / decoded.token_count
        print(f"{name}: {width}x{height} in {planes} planes, {decoded.token_count} tokens, "
              f"{len(decoded.segments)} segments of {' and '.join(map(str, lengths))} tokens, "
              f"{len(data)} bytes, {bits:.2f} bits a token")


if __name__ == "__main__":
    main()
