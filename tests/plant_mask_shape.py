#!/usr/bin/env python3
"""Copies a GDS with one box added on M8 in the top cell, where the base has no M8, for the mask list to refuse."""

import argparse
import sys

import klayout.db as db

M8 = db.LayerInfo(80, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="GDS to copy")
    parser.add_argument("planted", help="GDS to write")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.base)
    top = layout.top_cell()
    layer = layout.find_layer(M8)
    if layer is None:
        sys.exit(f"no M8 in {arguments.base}")
    straps = db.Region(top.begin_shapes_rec(layer))

    # A 2 by 0.5 um box from the die's centre eastward, on the first place that the straps leave free
    outline = top.bbox()
    width = int(round(2.0 / layout.dbu))
    height = int(round(0.5 / layout.dbu))
    x = outline.center().x
    y = outline.center().y
    planted = db.Region()
    while planted.is_empty() and x + width < outline.right:
        planted = db.Region(db.Box(x, y, x + width, y + height)) - straps
        x += width
    if planted.is_empty():
        sys.exit(f"no free place on M8 in {arguments.base}")
    top.shapes(layer).insert(planted)
    layout.write(arguments.planted)
    box = planted.bbox().to_dtype(layout.dbu)
    print(f"Planted: M8 box {box}, {planted.area() * layout.dbu ** 2:.4f} um2")


if __name__ == "__main__":
    main()
