#!/usr/bin/env python3
"""Points the file paths of a copied design.json into the copy."""

import argparse
import json
import sys
from pathlib import Path

# Paths of files the sign-off command reads, by key. The bench's data stays in the project, since the
# bench reads the committed cases from there.
LISTS = [("files",), ("inc",), ("bench", "files"), ("bench", "inc")]
SINGLE = [("spec",), ("model",)]


def fail(message):
    print(f"ECO DESIGN FAIL: {message}")
    sys.exit(1)


def lookup(design, keys):
    for key in keys[:-1]:
        design = design.get(key, {})
        if not isinstance(design, dict):
            return None, None
    return design, keys[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("copy", help="folder of the copy, relative to the project root")
    arguments = parser.parse_args()
    copy = Path(arguments.copy)
    path = copy / "design.json"
    try:
        design = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")

    def moved(name):
        if Path(name).is_absolute():
            fail(f"{name} is an absolute path")
        target = copy / name
        if not target.exists():
            fail(f"{name} is not in the copy {copy}")
        return str(target)

    count = 0
    for keys in LISTS:
        parent, key = lookup(design, keys)
        if parent is None or key not in parent:
            continue
        if not isinstance(parent[key], list):
            fail(f"{'.'.join(keys)} is not a list")
        parent[key] = [moved(name) for name in parent[key]]
        count += len(parent[key])
    for keys in SINGLE:
        parent, key = lookup(design, keys)
        if parent is None or parent.get(key) is None:
            continue
        parent[key] = moved(parent[key])
        count += 1

    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"design.json: {count} paths point into {copy}")


if __name__ == "__main__":
    main()
