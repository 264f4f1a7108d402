import argparse

# Good images of each profile from the upgrade build's case list, largest first
PROFILE0 = ["all_clusters", "groups_24", "lz77_copies", "high_entropy", "groups_35", "dense_split",
            "slots_busy", "back_to_back", "basic", "distributions"]
PROFILE1 = ["profile1_all_clusters", "profile1_groups_24", "profile1_lz77", "profile1_high_entropy",
            "profile1_groups_35", "profile1_contexts"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("upgrade_list", help="tests/cases/upgrade.list")
    parser.add_argument("out")
    arguments = parser.parse_args()

    entries = {}
    with open(arguments.upgrade_list) as handle:
        for line in handle:
            if line.strip():
                entries.setdefault(line.split()[0], []).append(line)

    first = [line for name in PROFILE0 for line in entries[name]]
    second = [line for name in PROFILE1 for line in entries[name]]
    if not first or not second:
        raise SystemExit("profile_mix: a profile has no image in the list")

    # Alternate the profiles image by image, so that consecutive images, which
    # the scheduler loads into the two banks of the same engines, differ.
    mixed = []
    for index in range(max(len(first), len(second))):
        mixed.append(second[index % len(second)])
        mixed.append(first[index % len(first)])
    with open(arguments.out, "w") as handle:
        handle.writelines(mixed)
    print(f"profile_mix: {len(mixed)} images, {len(second)} of profile 1 and {len(first)} of profile 0 alternating")


if __name__ == "__main__":
    main()
