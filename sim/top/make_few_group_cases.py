import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model.encoder import CoefficientImage, encode, zero_blocks  # noqa: E402
from model.files import token_text  # noqa: E402
from model.format import GROUP_END_STATE, NONE, PROFILES, UPGRADE, context_count, decode  # noqa: E402
from model.synthetic import image_tokens  # noqa: E402

# IMAGES OF VALUES 0 AND 1 WITH EVERY CLUSTER
# A segment is a band of whole block rows, so a 256-token segment of full
# blocks needs a group four blocks wide. One plane of 32 x 640 pixels gives
# 80 rows of 256 tokens in five groups. The 160 x 128 two-group image keeps
# its first group's 1,024-token rows whole and gives 16 segments of each size.
# Profile 1's map groups the contexts otherwise and spends more bits a token
# on the same values, so it is given fewer zeros. twogroup1024 is the
# 160 x 128 image at the encoder's cut (20 segments of 1,024 tokens).
BINARY_IMAGES = 6
BINARY_SETS = {
    "narrow256": {"size": (32, 640), "zero_share": {0: 0.037, 1: 0.035},
                  "limits": {"tokens": (20480, 20480), "segments": (80, 80), "longest": (256, 256),
                             "data_bits": (0.38, 0.42)}},
    "twogroup": {"size": (160, 128), "zero_share": {0: 0.006, 1: 0.004},
                 "limits": {"tokens": (20480, 20480), "segments": (32, 32), "longest": (1024, 1024),
                            "bits": (0.38, 0.42)}},
    # the same image at the encoder's 1,024-token cut, which no target runs
    "twogroup1024": {"size": (160, 128), "zero_share": {0: 0.006, 1: 0.004}, "cut": 1024,
                     "limits": {"tokens": (20480, 20480), "segments": (20, 20), "longest": (1024, 1024),
                                "bits": (0.28, 0.36)}},
}

# FEW-GROUP IMAGES AT THE ENCODER'S CUT
# Values are 0 with the share below, else 1 plus a geometric variable of the
# given mean, which lands near 1.4 bits a token. Each image is width, height,
# planes and profile.
FEW_GROUP_ZERO_SHARE = 0.72
FEW_GROUP_MEAN = 0.2
FEW_GROUP_LIMITS = {"tokens": (25088, 25600), "segments": (25, 28), "clusters": (33, 37),
                    "bits": (1.35, 1.43)}
FEW_GROUP_LISTS = {
    "fewgroup_p0": (((224, 112, 1, 0), (112, 224, 1, 0), (160, 160, 1, 0)), FEW_GROUP_LIMITS),
    "fewgroup_mix": (((224, 112, 1, 0), (112, 224, 1, 1), (176, 144, 1, 0)), FEW_GROUP_LIMITS),
    "wide1_p0": (((256, 128, 1, 0),) * 6,
                 {"tokens": (32768, 32768), "segments": (32, 32), "clusters": (36, 36), "bits": (1.30, 1.43)}),
    "wide3_p0": (((256, 128, 3, 0),) * 4,
                 {"tokens": (98304, 98304), "segments": (96, 96), "clusters": (36, 36), "bits": (1.25, 1.43)}),
}
# Profile 1 is coded with one cluster above profile 0's most, in the range of the list.
FEW_GROUP_CLUSTERS = {0: 36, 1: 37}

# A LARGE SHORT-SEGMENT IMAGE BESIDE A SMALL ONE
# Six images back to back, alternating an all-zero image of 64 x 16,384
# pixels in three planes (one cluster, 384 segments of 128 tokens, the
# short128 case) and a 32 x 376 image of full blocks of values 0 and 1 in
# four clusters, cut at 256 tokens (47 segments of 256 tokens). Each meets
# the table builder's condition alone. The large image must keep the queue
# while the small one waits in the engine's other bank. In alternate_p1 the
# small images are coded in profile 1.
ALTERNATE_IMAGES = 6
ALTERNATE_LARGE = (64, 16384, 3)
ALTERNATE_SMALL = (32, 376)
ALTERNATE_SMALL_ZERO_SHARE = 0.2
ALTERNATE_LIMITS = {
    "large": {"tokens": (49152, 49152), "segments": (384, 384), "longest": (128, 128), "clusters": (1, 1)},
    "small": {"tokens": (12032, 12032), "segments": (47, 47), "longest": (256, 256), "clusters": (4, 4),
              "data_bits": (0.80, 0.90)},
}


# IMAGES

def full_blocks(width, height, planes, seed, value):
    """Blocks that all end in a nonzero value, so every block is 64 tokens."""
    rng = random.Random(seed)
    blocks = zero_blocks(width, height, planes)
    for plane in blocks:
        for group_row in plane:
            for group in group_row:
                for block_row in group:
                    for block in block_row:
                        block[:] = [value(rng) for _ in range(63)]
                        if not block[62]:
                            block[62] = 1
    return CoefficientImage(width, height, planes, blocks)


def binary_value(zero_share):
    return lambda rng: 0 if rng.random() < zero_share else 1


FEW_GROUP_SCALE = 1.0 / math.log(FEW_GROUP_MEAN / (1.0 + FEW_GROUP_MEAN))


def few_group_value(rng):
    if rng.random() < FEW_GROUP_ZERO_SHARE:
        return 0
    return 1 + int(math.log(1.0 - rng.random()) * FEW_GROUP_SCALE)


# CHECKS

def figures(image, data, decoded):
    """Figures of one coded image, and a list of faults in its decoding."""
    faults = []
    if decoded.error or decoded.error_mask:
        faults.append(f"decode error {decoded.error}, mask {decoded.error_mask:#06x}")
    for segment in decoded.segments:
        if segment.code != NONE:
            faults.append(f"segment {segment.index} ends with code {segment.code}")
        elif segment.tokens != image_tokens(image, segment.plane, segment.gx, segment.gy, segment.first_row,
                                            segment.rows):
            faults.append(f"segment {segment.index} tokens differ from the image")
    tokens = decoded.token_count
    return faults, {
        "tokens": tokens,
        "segments": len(decoded.segments),
        "longest": max(len(segment.tokens) for segment in decoded.segments),
        "clusters": decoded.header.clusters,
        "bytes": len(data),
        "bits": 8.0 * len(data) / tokens,
        "data_bits": 8.0 * sum(segment.size for segment in decoded.segments) / tokens,
    }


def check(name, faults, found, limits):
    for key, (low, high) in limits.items():
        value = found[key]
        if not low <= value <= high:
            shown = f"{value:.3f}" if isinstance(value, float) else str(value)
            faults.append(f"{key} {shown} outside {low} to {high}")
    if faults:
        raise SystemExit(f"{name}: " + "; ".join(faults))


# OUTPUT

def write_image(out, name, index, data, decoded):
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, f"{index}.bin"), "wb") as handle:
        handle.write(data)
    with open(os.path.join(folder, f"{index}.tok"), "w") as handle:
        handle.write(token_text(decoded))
    return f"{name} {index} {name}/{index}.bin {name}/{index}.tok {len(data)}"


def write_list(out, name, lines):
    with open(os.path.join(out, f"{name}.list"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def report(name, index, image, profile, found):
    print(f"{name} {index}: {image.width}x{image.height}, planes {image.planes}, profile {profile}, "
          f"{found['tokens']} tokens, {found['segments']} segments of up to {found['longest']} tokens, "
          f"{found['clusters']} clusters, {found['bytes']} bytes, {found['bits']:.3f} bits a token "
          f"({found['data_bits']:.3f} in segment data)")


def alternate_images(out, profile):
    name = f"alternate_p{profile}"
    width, height, planes = ALTERNATE_LARGE
    large = CoefficientImage(width, height, planes, zero_blocks(width, height, planes))
    large_data = encode(large, clusters=1, max_segment_tokens=16384, profile=0)
    large_decoded = decode(large_data, profiles=UPGRADE)
    faults, large_found = figures(large, large_data, large_decoded)
    if any(segment.size != 4 or int.from_bytes(large_data[segment.offset:segment.offset + 4], "little")
           != GROUP_END_STATE for segment in large_decoded.segments):
        faults.append("a segment other than its 4-byte state")
    check(f"{name} large", faults, large_found, ALTERNATE_LIMITS["large"])
    lines = []
    for index in range(ALTERNATE_IMAGES):
        if index % 2 == 0:
            image, data, decoded, found, image_profile = large, large_data, large_decoded, large_found, 0
        else:
            image = full_blocks(*ALTERNATE_SMALL, 1, f"{name}:{index}", binary_value(ALTERNATE_SMALL_ZERO_SHARE))
            image_profile = profile
            data = encode(image, clusters=4, max_segment_tokens=256, profile=profile)
            decoded = decode(data, profiles=UPGRADE)
            faults, found = figures(image, data, decoded)
            check(f"{name} {index}", faults, found, ALTERNATE_LIMITS["small"])
        report(name, index, image, image_profile, found)
        lines.append(write_image(out, name, index, data, decoded))
    write_list(out, name, lines)


def main():
    parser = argparse.ArgumentParser(description="rate cases of images with fewer than 24 groups")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # Values 0 and 1, every cluster of the profile loaded
    for set_name, settings in BINARY_SETS.items():
        width, height = settings["size"]
        for profile in (0, 1):
            name = f"{set_name}_p{profile}"
            clusters = PROFILES[profile].clusters
            cluster_map = [context % clusters for context in range(context_count(1, profile))]
            limits = dict(settings["limits"], clusters=(clusters, clusters))
            value = binary_value(settings["zero_share"][profile])
            lines = []
            for index in range(BINARY_IMAGES):
                image = full_blocks(width, height, 1, f"{set_name}:{index}", value)
                data = encode(image, profile=profile, max_segment_tokens=settings.get("cut", 256),
                              cluster_map=cluster_map)
                decoded = decode(data, profiles=UPGRADE)
                faults, found = figures(image, data, decoded)
                check(f"{name} {index}", faults, found, limits)
                report(name, index, image, profile, found)
                lines.append(write_image(arguments.out, name, index, data, decoded))
            write_list(arguments.out, name, lines)

    # Few-group images at the encoder's 1,024-token cut
    for name, (images, limits) in FEW_GROUP_LISTS.items():
        lines = []
        for index, (width, height, planes, profile) in enumerate(images):
            image = full_blocks(width, height, planes, f"{name}:{width}x{height}:{index}", few_group_value)
            data = encode(image, profile=profile, clusters=FEW_GROUP_CLUSTERS[profile])
            decoded = decode(data, profiles=UPGRADE)
            faults, found = figures(image, data, decoded)
            check(f"{name} {index}", faults, found, limits)
            report(name, index, image, profile, found)
            lines.append(write_image(arguments.out, name, index, data, decoded))
        write_list(arguments.out, name, lines)

    # Large short-segment images alternating with small ones
    for profile in (0, 1):
        alternate_images(arguments.out, profile)


if __name__ == "__main__":
    main()
