import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model.encoder import encode  # noqa: E402
from model.files import token_text  # noqa: E402
from model.format import UPGRADE, context_count, decode  # noqa: E402
from model.synthetic import BlockProfile, materialize, synthetic_image  # noqa: E402

# Near-empty 3-plane 24-group images of 18,432 to about 19,000 tokens, each
# coded with all 40 profile-1 clusters, so that every image is as short as a
# 24-group image can be while the builder loads a full 40-cluster section.
# Contexts are spread over the clusters in turn, because the encoder's own
# clustering gives fewer than 40 on so few nonzero values. This case was
# written after the control reader's parse hold, to test it at full length.
DENSITIES = (0.0001, 0.0002, 0.0003)
CLUSTERS = 40


def main():
    parser = argparse.ArgumentParser(description="smallest 24-group images with 40 clusters")
    parser.add_argument("--out", required=True)
    parser.add_argument("--images", type=int, default=32)
    arguments = parser.parse_args()
    name = "small_p1"
    folder = os.path.join(arguments.out, name)
    os.makedirs(folder, exist_ok=True)
    cluster_map = [context % CLUSTERS for context in range(context_count(3, 1))]

    lines = []
    total = 0
    for index in range(arguments.images):
        density = DENSITIES[index % len(DENSITIES)]
        image = materialize(synthetic_image(768, 512, 3, f"small40:{index}", lambda plane, gx, gy: BlockProfile(
            density=density, decay=0.9, mean=1.0)))
        data = encode(image, profile=1, cluster_map=cluster_map)
        decoded = decode(data, profiles=UPGRADE)
        if decoded.header.clusters != CLUSTERS or decoded.error:
            raise SystemExit(f"image {index}: {decoded.header.clusters} clusters, error {decoded.error}")
        total += decoded.token_count
        with open(os.path.join(folder, f"{index}.bin"), "wb") as handle:
            handle.write(data)
        with open(os.path.join(folder, f"{index}.tok"), "w") as handle:
            handle.write(token_text(decoded))
        lines.append(f"{name} {index} {name}/{index}.bin {name}/{index}.tok {len(data)}")
        print(f"image {index}: {decoded.token_count} tokens, {len(decoded.segments)} segments, "
              f"section {decoded.header.section_size} bytes")
    with open(os.path.join(arguments.out, f"{name}.list"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{arguments.images} images, {total} tokens")


if __name__ == "__main__":
    main()
