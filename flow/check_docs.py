#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
INCLUDE = re.compile(r"^\.\. include::\s+(\S+)\s*$")


def includes(path):
    """Include targets of one document, as (line number, target path)."""
    found = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if match := INCLUDE.match(line):
            found.append((number, (path.parent / match[1]).resolve()))
    return found


def parse_messages(path):
    """docutils messages of warning level and above for one top-level document."""
    from docutils.core import publish_doctree
    from docutils.utils import SystemMessage

    messages = []
    settings = {"report_level": 5, "halt_level": 5, "warning_stream": False}
    try:
        tree = publish_doctree(path.read_text(), source_path=str(path), settings_overrides=settings)
    except SystemMessage as error:
        return [str(error)]
    for node in tree.traverse():
        if node.tagname == "system_message" and node["level"] >= 2:
            messages.append(node.astext().splitlines()[0])
    return messages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--doc", type=Path, default=ROOT / "doc")
    parser.add_argument("--max-bytes", type=int, help="fail when doc/*.rst and doc/parts/*.rst exceed this size")
    args = parser.parse_args()

    try:
        import docutils  # noqa: F401
    except ImportError:
        sys.exit("check_docs: FAIL docutils is not installed, so the documents cannot be parsed")

    tops = sorted(args.doc.glob("*.rst"))
    parts = sorted(args.doc.glob("parts/*.rst"))
    if not tops:
        sys.exit(f"check_docs: FAIL no documents in {args.doc}")
    problems = []

    # INCLUDES
    included = {}
    for top in tops:
        for number, target in includes(top):
            if not target.is_file():
                problems.append(f"{top}:{number}: include {target} does not exist")
            included.setdefault(target, []).append(top.name)
    for part in parts:
        users = included.get(part.resolve(), [])
        if len(users) != 1:
            problems.append(f"{part}: included {len(users)} times, not once")

    # REST
    for top in tops:
        problems += parse_messages(top)

    # SIZE
    size = sum(path.stat().st_size for path in tops + parts)
    print(f"check_docs: {len(tops)} documents and {len(parts)} parts, {size} bytes")
    if args.max_bytes is not None and size > args.max_bytes:
        problems.append(f"documents take {size} bytes, more than {args.max_bytes}")

    for problem in problems:
        print(f"check_docs: FAIL {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
