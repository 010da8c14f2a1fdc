#!/usr/bin/env python3
"""What of an abstract LEF the SoC builds on: the macro's outline and symmetry, every pin with its shapes,
and the obstructions on the supply layers. Two releases that print the same summary are drop-ins for
each other at the top."""

import argparse
import re
import sys
from pathlib import Path

SUPPLY_LAYERS = ("M8", "M9")


def fail(message):
    print(f"abstract_summary: {message}", file=sys.stderr)
    sys.exit(1)


def statements(text):
    body = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))
    return [part.split() for part in re.split(r";|\n", body) if part.strip()]


def summarize(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    lines = []
    macro = None
    pin = None
    layer = None
    in_obs = False
    shapes = []
    for words in statements(text):
        keyword = words[0]
        if keyword == "MACRO":
            if macro is not None:
                fail("more than one MACRO")
            macro = words[1]
            lines.append(f"macro {macro}")
        elif macro is None:
            continue
        elif keyword in ("CLASS", "SIZE", "SYMMETRY", "FOREIGN", "ORIGIN") and pin is None and not in_obs:
            lines.append(" ".join(word.lower() if index == 0 else word for index, word in enumerate(words)))
        elif keyword == "PIN":
            pin = words[1]
            shapes = []
            lines.append(f"pin {pin}")
        elif keyword in ("DIRECTION", "USE", "SHAPE") and pin is not None:
            lines.append(f"  {keyword.lower()} {' '.join(words[1:])}")
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            if layer is None:
                fail(f"a RECT with no layer in {pin or 'OBS'}")
            rect = " ".join(words[1:])
            if pin is not None:
                shapes.append(f"  rect {layer} {rect}")
            elif in_obs and layer in SUPPLY_LAYERS:
                shapes.append(f"obs {layer} {rect}")
        elif keyword in ("POLYGON", "VIA") and (pin is not None or layer in SUPPLY_LAYERS):
            fail(f"{keyword} shapes are not read, in {pin or 'OBS'}")
        elif keyword == "OBS":
            in_obs = True
            shapes = []
        elif keyword == "END" and len(words) > 1 and pin is not None and words[1] == pin:
            lines.extend(sorted(shapes))
            pin = None
            layer = None
        elif keyword == "END" and len(words) == 1 and in_obs:
            lines.extend(sorted(shapes))
            in_obs = False
            layer = None
        elif keyword == "END" and len(words) > 1 and words[1] == macro:
            break
    if macro is None:
        fail(f"{path} has no MACRO")
    if not any(line.startswith("pin ") for line in lines):
        fail(f"{path} has no PIN")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    arguments = parser.parse_args()
    lines = summarize(arguments.lef)
    print("\n".join(lines))
    pins = sum(line.startswith("pin ") for line in lines)
    supply = sum(line.startswith("obs ") for line in lines)
    print(f"abstract summary: {pins} pins, {supply} supply obstructions", file=sys.stderr)


if __name__ == "__main__":
    main()
