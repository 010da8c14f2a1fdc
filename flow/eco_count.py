#!/usr/bin/env python3
"""Counts what an ECO changed between two DEF files of the same block."""

import argparse
import re
import sys
from pathlib import Path

PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")


class Refusal(Exception):
    pass


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.M | re.S)
    if not match:
        raise Refusal(f"{path} has no {name} section")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Refusal(f"cannot read {path}: {error}")
    components = {}
    for statement in section(text, "COMPONENTS", path):
        match = re.match(r"-\s+(\S+)\s+(\S+)(?:.*?\+\s+(PLACED|FIXED|FIRM|COVER|UNPLACED)"
                         r"(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+))?)?", statement, re.S)
        if not match:
            raise Refusal(f"{path}: unparsed component {statement[:80]}")
        name, master, status, x, y, orient = match.groups()
        components[name] = (master, (x, y, orient))
    nets = {}
    for statement in section(text, "NETS", path):
        match = re.match(r"-\s+(\S+)", statement)
        if not match:
            raise Refusal(f"{path}: unparsed net {statement[:80]}")
        head, _, wiring = statement.partition("+")
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
        nets[match.group(1)] = (pins, " ".join(wiring.split()))
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF before the ECO")
    parser.add_argument("end", help="DEF after the ECO")
    arguments = parser.parse_args()
    try:
        before, before_nets = read_def(arguments.start)
        after, after_nets = read_def(arguments.end)
    except Refusal as error:
        print(f"ECO COUNT FAIL: {error}")
        sys.exit(2)

    counts = {}
    listed = {}

    def count(kind, name):
        counts[kind] = counts.get(kind, 0) + 1
        listed.setdefault(kind, []).append(name)

    for name, (master, place) in before.items():
        kind = "fillers" if PHYSICAL_ONLY.match(master) else "cells"
        if name not in after:
            count(f"{kind}_removed", name)
            continue
        new_master, new_place = after[name]
        if new_master != master:
            count(f"{kind}_resized", name)
        if new_place != place:
            count(f"{kind}_moved", name)
    for name, (master, _) in after.items():
        if name not in before:
            count(f"{'fillers' if PHYSICAL_ONLY.match(master) else 'cells'}_added", name)

    for name, (pins, wiring) in after_nets.items():
        if name not in before_nets:
            if wiring:
                count("nets_routed_new", name)
        elif before_nets[name][1] != wiring:
            count("nets_rerouted", name)
    for name in before_nets:
        if name not in after_nets:
            count("nets_removed", name)

    for kind in ("cells_added", "cells_removed", "cells_resized", "cells_moved", "fillers_added", "fillers_removed",
                 "fillers_resized", "fillers_moved", "nets_routed_new", "nets_rerouted", "nets_removed"):
        print(f"{kind} {counts.get(kind, 0)}")
    for kind in ("cells_removed", "cells_resized", "cells_moved", "fillers_moved", "nets_rerouted"):
        if listed.get(kind):
            print(f"{kind}: {' '.join(sorted(listed[kind])[:40])}{' ...' if len(listed[kind]) > 40 else ''}")
    moved = counts.get("cells_moved", 0) + counts.get("fillers_moved", 0)
    if moved:
        print(f"ECO COUNT FAIL: {moved} released cells moved")
        sys.exit(1)
    print("ECO COUNT PASS: no released cell moved")


if __name__ == "__main__":
    main()
