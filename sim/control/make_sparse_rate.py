import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model.encoder import encode  # noqa: E402
from model.files import token_text  # noqa: E402
from model.format import decode  # noqa: E402
from model.synthetic import BlockProfile, materialize, synthetic_image  # noqa: E402

DENSITIES = (0.001, 0.002, 0.003, 0.004)


def main():
    parser = argparse.ArgumentParser(description="sparse 24-group images for the top-level rate test")
    parser.add_argument("--out", required=True)
    parser.add_argument("--images", type=int, default=24)
    arguments = parser.parse_args()
    folder = os.path.join(arguments.out, "rate_sparse")
    os.makedirs(folder, exist_ok=True)

    lines = []
    total = 0
    for index in range(arguments.images):
        density = DENSITIES[index % len(DENSITIES)]
        image = materialize(synthetic_image(768, 512, 3, f"sparse:{index}", lambda plane, gx, gy: BlockProfile(
            density=density, decay=0.9, mean=1.0)))
        data = encode(image)
        decoded = decode(data)
        tokens = sum(len(segment.tokens) for segment in decoded.segments)
        total += tokens
        with open(os.path.join(folder, f"{index}.bin"), "wb") as handle:
            handle.write(data)
        with open(os.path.join(folder, f"{index}.tok"), "w") as handle:
            handle.write(token_text(decoded))
        lines.append(f"rate_sparse {index} rate_sparse/{index}.bin rate_sparse/{index}.tok {len(data)}")
        print(f"image {index}: {tokens} tokens, {len(data)} bytes, {decoded.header.clusters} clusters, "
              f"section {decoded.header.section_size} bytes")
    with open(os.path.join(arguments.out, "cases.list"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{arguments.images} images, {total} tokens")


if __name__ == "__main__":
    main()
