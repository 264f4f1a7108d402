import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model.encoder import encode  # noqa: E402
from model.files import token_text  # noqa: E402
from model.format import UPGRADE, decode  # noqa: E402
from model.synthetic import BlockProfile, materialize, synthetic_image  # noqa: E402

# The sparse 24-group images of the control unit's top-level rate run, coded in
# either profile. Images that the encoder gives fewer than the profile's most
# clusters are left out, so that every builder job loads a full section.
DENSITIES = (0.002, 0.003, 0.004)
MOST_CLUSTERS = {0: 36, 1: 40}


def main():
    parser = argparse.ArgumentParser(description="sparse 24-group images with every cluster in use")
    parser.add_argument("--out", required=True)
    parser.add_argument("--profile", type=int, choices=(0, 1), required=True)
    parser.add_argument("--images", type=int, default=24)
    parser.add_argument("--segment-tokens", type=int, default=1024, help="longest segment the encoder may cut")
    arguments = parser.parse_args()
    name = f"sparse_p{arguments.profile}"
    folder = os.path.join(arguments.out, name)
    os.makedirs(folder, exist_ok=True)

    lines = []
    total = 0
    seed = 0
    while len(lines) < arguments.images:
        density = DENSITIES[seed % len(DENSITIES)]
        image = materialize(synthetic_image(768, 512, 3, f"sparse:{seed}", lambda plane, gx, gy: BlockProfile(
            density=density, decay=0.9, mean=1.0)))
        seed += 1
        data = encode(image, profile=arguments.profile, max_segment_tokens=arguments.segment_tokens)
        decoded = decode(data, profiles=UPGRADE)
        if decoded.header.clusters != MOST_CLUSTERS[arguments.profile]:
            continue
        index = len(lines)
        total += decoded.token_count
        with open(os.path.join(folder, f"{index}.bin"), "wb") as handle:
            handle.write(data)
        with open(os.path.join(folder, f"{index}.tok"), "w") as handle:
            handle.write(token_text(decoded))
        lines.append(f"{name} {index} {name}/{index}.bin {name}/{index}.tok {len(data)}")
        print(f"image {index}: {decoded.token_count} tokens, {len(decoded.segments)} segments, "
              f"{decoded.header.clusters} clusters, section {decoded.header.section_size} bytes")
    with open(os.path.join(arguments.out, f"{name}.list"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{arguments.images} images, {total} tokens")


if __name__ == "__main__":
    main()
