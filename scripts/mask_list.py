#!/usr/bin/env python3
"""Masks that an ECO's GDS changes against its base GDS, layer by layer, with the top cells flattened."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

KIT_LAYOUT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "KLayout"
PURPOSES = {"drawing": "", "pin": ".pin", "label": ".label", "net": ".net", "blockage": ".blockage"}
ROUTING = re.compile(r"^[MV][1-9](\.|$)")


class Refusal(Exception):
    pass


def layer_names(properties, technology):
    """GDS numbers to names, from the kit's layer properties first and the LEF/DEF map of its technology after."""
    names = {}
    try:
        for entry in ElementTree.parse(properties).getroot().iter("properties"):
            name = entry.findtext("name") or ""
            source = entry.findtext("source") or ""
            match = re.match(r"(\d+)/(\d+)", source)
            label = re.match(r"\s*\d+\s*/\s*\d+\s+(.+)$", name)
            if not match or not label:
                continue
            words = label.group(1).split()
            purpose = ""
            if len(words) > 1 and words[-1].lower() in PURPOSES:
                purpose = PURPOSES[words.pop().lower()]
            names.setdefault((int(match.group(1)), int(match.group(2))), "_".join(words) + purpose)
        mapping = ElementTree.parse(technology).getroot().findtext("reader-options/lefdef/layer-map") or ""
    except (OSError, ElementTree.ParseError) as error:
        raise Refusal(f"cannot read the kit's layer map: {error}")
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", mapping):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise Refusal(f"no layer names in {properties} or {technology}")
    return names


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Refusal(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Refusal(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def placements(layout, top):
    """How often each cell appears in the flattened top cell."""
    counts = Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        count = counts[index]
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            repeat = instance.na * instance.nb if instance.is_regular_array() else 1
            counts[instance.cell_index] += count * repeat
    return counts


def flat_counts(layout, top):
    counts = placements(layout, top)
    shapes = Counter()
    texts = Counter()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        key = (info.layer, info.datatype)
        for index, count in counts.items():
            cell_shapes = layout.cell(index).shapes(layer)
            if cell_shapes.is_empty():
                continue
            shapes[key] += cell_shapes.size() * count
            texts[key] += sum(1 for _ in cell_shapes.each(db.Shapes.STexts)) * count
    return shapes, texts


def flat_texts(layout, top, key):
    layer = layout.find_layer(db.LayerInfo(*key))
    if layer is None:
        return Counter()
    iterator = top.begin_shapes_rec(layer)
    iterator.shape_flags = db.Shapes.STexts
    found = Counter()
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found[(text.string, text.x, text.y)] += 1
        iterator.next()
    return found


class AreaSum(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0

    def put(self, ix, iy, tile, area, dbu, clip):
        self.total += area


def xor_areas(base, base_top, eco, eco_top, keys, threads, tile_um):
    """Area of base-not-ECO and ECO-not-base of every layer, in tiles over the union of both outlines."""
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = base.dbu
    processor.tile_size(tile_um, tile_um)
    processor.frame = base_top.dbbox() + eco_top.dbbox()
    receivers = {}
    for number, key in enumerate(keys):
        for name, layout, top in (("base", base, base_top), ("eco", eco, eco_top)):
            layer = layout.find_layer(db.LayerInfo(*key))
            if layer is None:
                processor.input(f"{name}{number}", db.Region())
            else:
                processor.input(f"{name}{number}", top.begin_shapes_rec(layer))
        receivers[key] = (AreaSum(), AreaSum())
        processor.output(f"base_only{number}", receivers[key][0])
        processor.output(f"eco_only{number}", receivers[key][1])
        processor.queue(f"_output(base_only{number}, (base{number} - eco{number}).area(_tile.bbox)); "
                        f"_output(eco_only{number}, (eco{number} - base{number}).area(_tile.bbox))")
    processor.execute("mask list")
    return {key: (first.total, second.total) for key, (first, second) in receivers.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("eco", help="GDS of the ECO")
    parser.add_argument("base", help="GDS of the base")
    parser.add_argument("--report", help="text report to write")
    parser.add_argument("--frozen", nargs="*", default=[], help="layer names (or layer/datatype) that must not change")
    parser.add_argument("--frozen-cell-layers", action="store_true",
                        help="also freeze every layer that the base's cell layouts hold below M1")
    parser.add_argument("--properties", default=str(KIT_LAYOUT / "asap7.lyp"), help="kit's layer properties")
    parser.add_argument("--technology", default=str(KIT_LAYOUT / "asap7.lyt"), help="kit's technology file")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--tile-um", type=float, default=20.0)
    arguments = parser.parse_args()
    started = time.time()
    try:
        lines, broken = compare(arguments)
    except (Refusal, RuntimeError) as error:
        print(f"MASK LIST FAIL: {error}")
        sys.exit(2)
    lines.append(f"run time {time.time() - started:.0f} s")
    if broken:
        lines.append(f"MASK LIST FAIL: frozen layers changed: {' '.join(broken)}")
    else:
        lines.append("MASK LIST PASS: no frozen layer changed")
    text = "\n".join(lines) + "\n"
    if arguments.report:
        Path(arguments.report).write_text(text)
    print(text, end="")
    sys.exit(1 if broken else 0)


def compare(arguments):
    names = layer_names(arguments.properties, arguments.technology)
    base, base_top = read_layout(arguments.base)
    eco, eco_top = read_layout(arguments.eco)
    if base_top.name != eco_top.name:
        raise Refusal(f"top cells differ: {base_top.name} in the base, {eco_top.name} in the ECO")
    if abs(base.dbu - eco.dbu) > 1e-12:
        raise Refusal(f"database units differ: {base.dbu} in the base, {eco.dbu} in the ECO")

    def name_of(key):
        return names.get(key, f"{key[0]}/{key[1]}")

    # FROZEN LAYERS
    by_name = {name_of(key).lower(): key for key in names}
    frozen = set()
    for name in arguments.frozen:
        match = re.fullmatch(r"(\d+)/(\d+)", name)
        if match:
            frozen.add((int(match.group(1)), int(match.group(2))))
        elif name.lower() in by_name:
            frozen.add(by_name[name.lower()])
        else:
            raise Refusal(f"no layer named {name} in the kit's layer map")
    if arguments.frozen_cell_layers:
        for layer in base.layer_indexes():
            info = base.get_info(layer)
            key = (info.layer, info.datatype)
            if ROUTING.match(name_of(key)):
                continue
            if any(not cell.shapes(layer).is_empty() for cell in base.each_cell()
                   if cell.cell_index() != base_top.cell_index()):
                frozen.add(key)

    # SHAPES AND TEXTS
    base_shapes, base_texts = flat_counts(base, base_top)
    eco_shapes, eco_texts = flat_counts(eco, eco_top)
    keys = sorted(key for key in set(base_shapes) | set(eco_shapes) if base_shapes[key] or eco_shapes[key])
    if not keys:
        raise Refusal("neither layout holds a shape")
    text_changes = {}
    for key in keys:
        if base_texts[key] or eco_texts[key]:
            before = flat_texts(base, base_top, key)
            after = flat_texts(eco, eco_top, key)
            text_changes[key] = sum(((before - after) + (after - before)).values())

    # XOR
    areas = xor_areas(base, base_top, eco, eco_top, keys, arguments.threads, arguments.tile_um)

    lines = [f"base {arguments.base}", f"eco  {arguments.eco}",
             f"{'layer':<14} {'gds':>7} {'shapes_base':>12} {'shapes_eco':>12} {'base_not_eco_um2':>17} "
             f"{'eco_not_base_um2':>17} {'texts_diff':>10}  verdict"]
    unit = base.dbu * base.dbu
    changed = []
    for key in keys:
        base_only, eco_only = areas[key]
        texts = text_changes.get(key, 0)
        verdict = "changed" if base_only or eco_only or texts else "unchanged"
        if verdict == "changed":
            changed.append(key)
        lines.append(f"{name_of(key):<14} {key[0]:>3}/{key[1]:<3} {base_shapes[key]:>12} {eco_shapes[key]:>12} "
                     f"{base_only * unit:>17.6f} {eco_only * unit:>17.6f} {texts:>10}  {verdict}"
                     f"{' (frozen)' if key in frozen else ''}")
    lines.append(f"frozen: {' '.join(name_of(key) for key in sorted(frozen)) or 'none'}")
    lines.append(f"layers compared: {len(keys)}")
    lines.append(f"masks changed: {len(changed)}" + "".join(f"{':' if i == 0 else ''} {name_of(key)}"
                                                          for i, key in enumerate(changed)))
    return lines, [name_of(key) for key in changed if key in frozen]


if __name__ == "__main__":
    main()
