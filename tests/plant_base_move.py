#!/usr/bin/env python3
"""Copies a routed DEF with its first placed standard cell moved east by one site, for the base digest to refuse."""

import argparse
import re
import sys

SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PLACED = re.compile(r"^(\s*-\s+(\S+)\s+(\S+_ASAP7_75t_\w+)\s.*\+\s+PLACED\s+\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$", re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="routed DEF")
    parser.add_argument("planted", help="DEF to write")
    arguments = parser.parse_args()

    site = None
    moved = None
    in_components = False
    with open(arguments.routed) as source, open(arguments.planted, "w") as target:
        for line in source:
            if site is None and line.startswith("ROW "):
                site = int(re.search(r"\bSTEP\s+(\d+)", line).group(1))
            if line.startswith("COMPONENTS "):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components and moved is None:
                match = PLACED.match(line)
                if match and not SKIPPED.match(match.group(3)) and not match.group(2).startswith("spare_"):
                    x = int(match.group(4))
                    line = f"{match.group(1)}{x + site}{match.group(5)}"
                    moved = (match.group(2), x, x + site)
            target.write(line)
    if site is None or moved is None:
        sys.exit(f"no row or no placed standard cell in {arguments.routed}")
    name, before, after = moved
    print(f"Planted: {name} moved by one site, x {before} to {after}")


if __name__ == "__main__":
    main()
