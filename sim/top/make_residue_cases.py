import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model.encoder import encode  # noqa: E402
from model.files import token_text  # noqa: E402
from model.format import decode  # noqa: E402
from model.synthetic import BlockProfile, materialize, synthetic_image  # noqa: E402

# Images whose segments have set token counts, so that the last frame of some
# segment holds every count from 0 to 83 and every count mod 3. Each group is
# one block row of 16 blocks, and a block of last nonzero position L codes
# 1 + L tokens, so a segment can hold 16 to 1,024 tokens.
FRAME_TOKENS = 84
BLOCKS = 16
GROUPS = 72
PLANES = 3


def segment_counts():
    counts = [FRAME_TOKENS + residue for residue in range(FRAME_TOKENS)]
    counts += list(range(BLOCKS, FRAME_TOKENS))
    counts += [2 * FRAME_TOKENS + residue for residue in range(0, FRAME_TOKENS, 2)]
    counts += [BLOCKS, 4 * FRAME_TOKENS, 4 * FRAME_TOKENS + 83, 12 * FRAME_TOKENS + 2]
    return counts


def fill_group(rng, row, count):
    # Spread count - 16 coefficient tokens over the row's blocks.
    extra = count - BLOCKS
    base, left = divmod(extra, BLOCKS)
    for index, block in enumerate(row):
        last = base + (1 if index < left else 0)
        block[:] = [0] * 63
        if last == 0:
            continue
        for position in range(last - 1):
            if rng.random() < 0.4:
                block[position] = rng.randint(1, 9)
        block[last - 1] = rng.randint(1, 9)


def build(seed):
    rng = random.Random(f"residues:{seed}")
    counts = segment_counts()
    if len(counts) > GROUPS * PLANES:
        raise RuntimeError("more segment counts than group planes")
    counts += [rng.randint(BLOCKS, 6 * FRAME_TOKENS) for _ in range(GROUPS * PLANES - len(counts))]
    rng.shuffle(counts)
    image = materialize(synthetic_image(128 * GROUPS, 8, PLANES, f"residues:{seed}", BlockProfile(density=0.0)))
    planned = {}
    for plane in range(PLANES):
        for gx in range(GROUPS):
            count = counts[plane * GROUPS + gx]
            fill_group(rng, image.blocks[plane][0][gx][0], count)
            planned[(plane, gx)] = count
    data = encode(image, max_segment_tokens=4096)
    decoded = decode(data)
    if decoded.error:
        raise RuntimeError(f"image {seed} decodes with error {decoded.error}")
    for segment in decoded.segments:
        if len(segment.tokens) != planned[(segment.plane, segment.gx)] or segment.result:
            raise RuntimeError(f"segment {segment.index} of image {seed} has {len(segment.tokens)} tokens, "
                               f"{planned[(segment.plane, segment.gx)]} planned")
    return data, decoded


def main():
    parser = argparse.ArgumentParser(description="images with last frames of every token count")
    parser.add_argument("--out", required=True)
    parser.add_argument("--images", type=int, default=2)
    arguments = parser.parse_args()
    name = "segment_residues"
    folder = os.path.join(arguments.out, name)
    os.makedirs(folder, exist_ok=True)

    lines = []
    residues = set()
    for index in range(arguments.images):
        data, decoded = build(index)
        with open(os.path.join(folder, f"{index}.bin"), "wb") as handle:
            handle.write(data)
        with open(os.path.join(folder, f"{index}.tok"), "w") as handle:
            handle.write(token_text(decoded))
        lines.append(f"{name} {index} {name}/{index}.bin {name}/{index}.tok {len(data)}")
        residues |= {len(segment.tokens) % FRAME_TOKENS for segment in decoded.segments}
        print(f"image {index}: {decoded.token_count} tokens, {len(decoded.segments)} segments, {len(data)} bytes")

    # Every last-frame count and every count mod 3, or the set is not written whole.
    if residues != set(range(FRAME_TOKENS)):
        raise SystemExit(f"residues mod {FRAME_TOKENS} missing: {sorted(set(range(FRAME_TOKENS)) - residues)}")
    with open(os.path.join(arguments.out, f"{name}.list"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{arguments.images} images, every residue mod {FRAME_TOKENS} and mod 3 in segment token counts")


if __name__ == "__main__":
    main()
