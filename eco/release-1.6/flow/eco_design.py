#!/usr/bin/env python3
"""Writes the design files of a patched source copy for sign-off, with their paths pointed into the copy."""

import argparse
import filecmp
import json
import sys
from pathlib import Path

# Keys whose paths sign-off reads from the project's root
LISTS = [("files",), ("inc",), ("bench", "files"), ("bench", "inc")]
SINGLE = [("spec",), ("model",)]


def fail(message):
    print(f"ECO DESIGN FAIL: {message}")
    sys.exit(1)


def read(path):
    try:
        return json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def parent_of(design, keys):
    for key in keys[:-1]:
        design = design.get(key)
        if not isinstance(design, dict):
            return None
    return design


def pointed(design, copy):
    def moved(name):
        if Path(name).is_absolute():
            fail(f"{name} is an absolute path")
        target = copy / name
        if not target.is_file():
            fail(f"{name} is not in the copy {copy}")
        return str(target)

    count = 0
    for keys in LISTS:
        parent = parent_of(design, keys)
        if parent is None or parent.get(keys[-1]) is None:
            continue
        if not isinstance(parent[keys[-1]], list):
            fail(f"{'.'.join(keys)} is not a list")
        parent[keys[-1]] = [moved(name) for name in parent[keys[-1]]]
        count += len(parent[keys[-1]])
    for keys in SINGLE:
        parent = parent_of(design, keys)
        if parent is None or parent.get(keys[-1]) is None:
            continue
        parent[keys[-1]] = moved(parent[keys[-1]])
        count += 1
    return count


def same_tree(one, other):
    compared = filecmp.dircmp(one, other)
    if compared.left_only or compared.right_only or compared.funny_files:
        return False
    _, mismatch, errors = filecmp.cmpfiles(one, other, compared.common_files, shallow=False)
    return not mismatch and not errors and all(same_tree(one / name, other / name) for name in compared.common_dirs)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("copy", help="the patched copy, relative to the project's root")
    parser.add_argument("out", help="folder for the pointed design.json and designs/")
    arguments = parser.parse_args()
    copy = Path(arguments.copy)
    out = Path(arguments.out)

    main_design = read(copy / "design.json")

    # The bench reads its cases by their path from the project's root, where sign-off runs it, so
    # bench.data keeps naming the project's own cases, and a patch may not change them.
    for name in (main_design.get("bench") or {}).get("data") or []:
        if Path(name).is_file():
            same = (copy / name).is_file() and filecmp.cmp(copy / name, name, shallow=False)
        else:
            same = (copy / name).is_dir() and Path(name).is_dir() and same_tree(copy / name, Path(name))
        if not same:
            fail(f"bench data {name} of the copy is not the project's own")

    # Each grade's design file is design.json with its own clocks. A patch that changes one of them
    # elsewhere must change the others alike, or the grades would sign off different benches.
    names = [Path("design.json")] + sorted(path.relative_to(copy) for path in (copy / "designs").glob("*.json"))
    designs = {name: read(copy / name) for name in names}
    for name, design in designs.items():
        differing = sorted(key for key in set(design) | set(main_design)
                           if key != "clocks" and design.get(key) != main_design.get(key))
        if differing:
            fail(f"{name} differs from design.json in {', '.join(differing)}, not only in its clocks")

    for name, design in designs.items():
        count = pointed(design, copy)
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(json.dumps(design, indent=2) + "\n")
        print(f"{target}: {count} paths point into {copy}")


if __name__ == "__main__":
    main()
