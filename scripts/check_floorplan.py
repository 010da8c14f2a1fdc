#!/usr/bin/env python3
"""Holds a placed or routed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LEF_FILES = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "fakeram7_256x256.lef", "fakeram_256x128.lef"]

OUTLINE = os.environ.get("OUTLINE", "grade")
UTILIZATION = {"grade": (50.0, 58.0),      # percent, placed; 52 at the floorplan
               "compact": (58.0, 68.0)}    # 60 at the floorplan
ASPECT = (1.5, 1.7)             # width over height
CHAIN_LIMIT = 300
SIGNAL_LAYERS = ("M2", "M7")
ROUTING_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
PIN_ACCESS_LAYER = "M1"
BUFFER = "fakeram7_256x256"
BANK = "fakeram_256x128"
SOUTH_PREFIXES = ("fft_", "est_")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Miss(Exception):
    pass


def via_layers(layers):
    """Lowest and highest routing layer of a via."""
    metals = sorted((ROUTING_ORDER.index(layer) for layer in layers if layer in ROUTING_ORDER))
    return (ROUTING_ORDER[metals[0]], ROUTING_ORDER[metals[-1]]) if metals else None


def read_lef(paths):
    """Masters (size, class, pin directions and the centre of their signal pins) and the layers of each via."""
    masters, vias = {}, {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise Miss(f"cannot read LEF {path}: {error}")
        for name, body in re.findall(r"^VIA\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            layers = via_layers(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))
            if layers is None:
                raise Miss(f"via {name} in {path} has no routing layer")
            vias[name] = layers
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins, centres = {}, []
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                use = use.group(1) if use else "SIGNAL"
                pins[pin] = direction.group(1) if direction else "INPUT"
                if use not in ("POWER", "GROUND"):
                    for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body):
                        x0, y0, x1, y1 = map(float, rect)
                        centres.append(((x0 + x1) / 2, (y0 + y1) / 2))
            if not size:
                continue
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                             "class": kind.group(1) if kind else "", "pins": pins,
                             "pin_x": sum(x for x, _ in centres) / len(centres) if centres else None}
    if not masters:
        raise Miss("the LEF files define no master")
    return masters, vias


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.M | re.S)
    if not match:
        raise Miss(f"the DEF has no {name} section")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


TOKEN = re.compile(r"\([^)]*\)|[^\s()]+")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def point(token, last):
    values = token[1:-1].split()
    if len(values) < 2 or (last is None and "*" in values[:2]):
        raise Miss(f"unparsed point {token}")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    return x, y


def read_wiring(tokens, index, vias, special, shapes):
    """Walks one wiring statement from its first layer and returns the index of the token after it."""
    layer = last = None
    new_path = True
    while index < len(tokens):
        token = tokens[index]
        if new_path:
            layer, last, new_path = token, None, False
            index += 2 if special else 1
        elif token == "NEW":
            new_path = True
            index += 1
        elif token == "+":
            if not (special and tokens[index + 1] in ("SHAPE", "STYLE")):
                return index
            index += 3
        elif token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "RECT":
            shapes.append(("patch", layer, 0))
            index += 2
        elif token == "VIRTUAL":
            last = point(tokens[index + 1], last)
            index += 2
        elif token.startswith("("):
            current = point(token, last)
            if last is not None:
                shapes.append(("wire", layer, abs(current[0] - last[0]) + abs(current[1] - last[1])))
            last = current
            index += 1
        else:
            if token not in vias:
                raise Miss(f"unknown via {token} on {layer}")
            bottom, top = vias[token]
            if layer not in (bottom, top):
                raise Miss(f"via {token} ({bottom} to {top}) placed on {layer}")
            shapes.append(("via", token, 0))
            # Points after a via lie on its other layer
            layer = top if layer == bottom else bottom
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTATIONS:
                index += 1
    return index


def read_routing(statement, vias, special):
    """Wires, patches and vias of one net, each as kind, layer or via name, and length."""
    tokens = TOKEN.findall(statement)
    shapes = []
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        keyword = tokens[index + 1]
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index = read_wiring(tokens, index + 2, vias, special, shapes)
        elif keyword == "SHIELD":
            index = read_wiring(tokens, index + 3, vias, special, shapes)
        elif special and keyword in ("RECT", "POLYGON"):
            shapes.append(("patch", tokens[index + 2], 0))
            index += 3
        elif special and keyword == "VIA":
            if tokens[index + 2] not in vias:
                raise Miss(f"unknown via {tokens[index + 2]}")
            shapes.append(("via", tokens[index + 2], 0))
            index += 3
        else:
            index += 2
    return shapes


def read_def(path, vias):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Miss(f"cannot read DEF {path}: {error}")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise Miss("the DEF has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()], "scale": scale}

    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)",
                      text, re.M)
    if not rows:
        raise Miss("the DEF has no ROW")
    design["rows"] = [(int(x) / scale, int(y) / scale, int(x) / scale + int(columns) * int(step) / scale)
                      for x, y, columns, step in rows]

    components = {}
    for statement in section(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(?:.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+))?",
                         statement, re.S)
        if not match:
            raise Miss(f"unparsed component: {statement[:80]}")
        name, master, x, y, orient = match.groups()
        components[name] = {"master": master, "orient": orient,
                            "x": int(x) / scale if x else None, "y": int(y) / scale if y else None}
    design["components"] = components

    pins = {}
    for statement in section(text, "PINS"):
        name = re.match(r"-\s+(\S+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\w+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not name:
            raise Miss(f"unparsed pin: {statement[:80]}")
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
            continue
        pins[name.group(1)] = {"layer": layer.group(1) if layer else None,
                               "x": int(place.group(1)) / scale if place else None,
                               "y": int(place.group(2)) / scale if place else None}
    design["pins"] = pins

    blockages = []
    for statement in section(text, "BLOCKAGES") if re.search(r"^BLOCKAGES", text, re.M) else []:
        if statement.startswith("- PLACEMENT") and "+ SOFT" not in statement and "+ PARTIAL" not in statement:
            for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                blockages.append([int(value) / scale for value in rect])
    design["blockages"] = blockages

    # Vias of the DEF
    vias = dict(vias)
    for statement in section(text, "VIAS") if re.search(r"^VIAS", text, re.M) else []:
        name = re.match(r"-\s+(\S+)", statement)
        rule = re.search(r"\+\s+LAYERS\s+(\S+)\s+\S+\s+(\S+)", statement)
        layers = via_layers(rule.groups() if rule else re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S+)", statement))
        if not name or layers is None:
            raise Miss(f"unparsed via: {statement[:80]}")
        vias[name.group(1)] = layers
    design["vias"] = vias

    # Wiring of every net but power and ground, totalled by kind and layer or via with the first net seen
    routing, routed = {}, set()

    def add(net, shapes):
        if shapes:
            routed.add(net)
        for kind, key, length in shapes:
            entry = routing.setdefault((kind, key), [0, 0, net])
            entry[0] += 1
            entry[1] += length

    nets = {}
    for statement in section(text, "NETS"):
        name = re.match(r"-\s+(\S+)", statement)
        if not name:
            raise Miss(f"unparsed net: {statement[:80]}")
        head = statement.split("+", 1)[0]
        nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        try:
            add(name.group(1), read_routing(statement, vias, False))
        except Miss as error:
            raise Miss(f"net {name.group(1)}: {error}")

    power = []
    for statement in section(text, "SPECIALNETS") if re.search(r"^SPECIALNETS", text, re.M) else []:
        name = re.match(r"-\s+(\S+)", statement)
        if not name:
            raise Miss(f"unparsed special net: {statement[:80]}")
        if re.search(r"\+\s+USE\s+(POWER|GROUND)\b", statement):
            power.append(name.group(1))
        else:
            try:
                add(name.group(1), read_routing(statement, vias, True))
            except Miss as error:
                raise Miss(f"special net {name.group(1)}: {error}")
    design["nets"] = nets
    design["routing"] = routing
    design["routed"] = routed
    design["power"] = power
    return design


def check_outline(design, masters, misses):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    ratio = width / height
    print(f"outline: {width:.2f} x {height:.2f} um, ratio {ratio:.2f}")
    if not ASPECT[0] <= ratio <= ASPECT[1]:
        misses.append(f"outline ratio {ratio:.2f} is outside {ASPECT[0]} to {ASPECT[1]} (long edge south)")

    cells = macros = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise Miss(f"no LEF master {component['master']} for {name}")
        area = master["width"] * master["height"]
        if master["class"] == "BLOCK":
            macros += area
        elif not PHYSICAL_ONLY.match(component["master"]):
            cells += area
    # The core is the box around the rows and the macros they are cut around.
    row_height = min(masters[name]["height"] for name in masters if masters[name]["class"] == "CORE")
    left = min([row[0] for row in design["rows"]] + [item["x"] for item in placed_macros(design)])
    bottom = min([row[1] for row in design["rows"]] + [item["y"] for item in placed_macros(design)])
    right = max([row[2] for row in design["rows"]] +
                [item["x"] + masters[item["master"]]["width"] for item in placed_macros(design)])
    top = max([row[1] + row_height for row in design["rows"]] +
              [item["y"] + masters[item["master"]]["height"] for item in placed_macros(design)])
    core = (right - left) * (top - bottom)
    utilization = 100 * (cells + macros) / core
    print(f"utilization: {utilization:.1f}% (cells {cells:.0f} um2, macros {macros:.0f} um2, "
          f"core {core:.0f} um2, {OUTLINE} outline)")
    if OUTLINE not in UTILIZATION:
        raise Miss(f"no utilization target for the outline {OUTLINE}")
    low, high = UTILIZATION[OUTLINE]
    if not low <= utilization <= high:
        misses.append(f"utilization {utilization:.1f}% is outside {low} to {high}%")


def placed_macros(design):
    return [item for item in design["components"].values()
            if item["master"] in (BUFFER, BANK) and item["x"] is not None]


def pin_side(component, master):
    """Side of the macro that its signal pins face, once placed."""
    offset = master["pin_x"] - master["width"] / 2
    orient = component["orient"]
    if orient in ("S", "FN"):
        offset = -offset
    elif orient not in ("N", "FS"):
        return None
    return "east" if offset > 0 else "west"


def check_macros(design, masters, misses):
    buffers, banks = [], []
    for name, component in design["components"].items():
        if component["master"] in (BUFFER, BANK):
            if component["x"] is None:
                misses.append(f"macro {name} is not placed")
                continue
            master = masters[component["master"]]
            entry = dict(component, name=name, width=master["width"], height=master["height"],
                         side=pin_side(component, master))
            (buffers if component["master"] == BUFFER else banks).append(entry)
    if len(buffers) != 4 or len(banks) != 8:
        misses.append(f"expected 4 {BUFFER} and 8 {BANK}, found {len(buffers)} and {len(banks)}")
        return []

    x0, _, x1, _ = design["die"]
    middle = (x0 + x1) / 2
    for buffer in buffers:
        facing = "east" if buffer["x"] + buffer["width"] / 2 < middle else "west"
        if buffer["side"] != facing:
            misses.append(f"buffer {buffer['name']} ({buffer['orient']}) has its pins facing "
                          f"{buffer['side']}, not the core")

    banks.sort(key=lambda bank: bank["x"])
    channels = []
    for chain in range(4):
        west, east = banks[2 * chain], banks[2 * chain + 1]
        if not west["orient"].startswith("F") or west["side"] != "east":
            misses.append(f"west bank of pair {chain} ({west['name']}, {west['orient']}) is not mirrored "
                          f"with its pins to the channel")
        if east["side"] != "west":
            misses.append(f"east bank of pair {chain} ({east['name']}, {east['orient']}) has its pins "
                          f"facing {east['side']}")
        channel = (west["x"] + west["width"], max(west["y"], east["y"]), east["x"],
                   min(west["y"] + west["height"], east["y"] + east["height"]))
        grid = 0.001
        covered = any(b[0] <= channel[0] + grid and b[1] <= channel[1] + grid and
                      b[2] >= channel[2] - grid and b[3] >= channel[3] - grid for b in design["blockages"])
        print(f"pair {chain}: channel {channel[2] - channel[0]:.2f} um wide, "
              f"{'under a hard blockage' if covered else 'open'}")
        if not covered:
            misses.append(f"the channel of bank pair {chain} has no hard placement blockage over it")
        channels.append((west["x"], east["x"] + east["width"]))
    return channels


def bit(name):
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def check_pins(design, channels, misses):
    x0, y0, x1, y1 = design["die"]
    tolerance = 0.5
    buses = {}
    south = east = 0
    for name, pin in design["pins"].items():
        if pin["x"] is None:
            misses.append(f"pin {name} is not placed")
            continue
        if pin["layer"] is None or not in_signal_layers(pin["layer"]):
            misses.append(f"pin {name} is on {pin['layer']}, outside {SIGNAL_LAYERS[0]}..{SIGNAL_LAYERS[1]}")
        on_south = abs(pin["y"] - y0) <= tolerance
        on_east = abs(pin["x"] - x1) <= tolerance
        if name.startswith(SOUTH_PREFIXES):
            south += 1
            if not on_south:
                misses.append(f"pin {name} is not on the south edge")
        else:
            east += 1
            if not on_east:
                misses.append(f"pin {name} is not on the east edge")
        base, index = bit(name)
        if index is not None:
            buses.setdefault(base, []).append((index, pin["x"]))
    print(f"pins: {south} south, {east} east")

    for base, chain_width in (("fft_data", 24), ("est_rsp_data", 32)):
        bits = sorted(buses.get(base, []))
        if len(bits) != 4 * chain_width:
            misses.append(f"{base} has {len(bits)} pins, expected {4 * chain_width}")
            continue
        for (index, x), (next_index, next_x) in zip(bits, bits[1:]):
            if next_x <= x:
                misses.append(f"{base}[{next_index}] is not east of {base}[{index}]: datapath order broken")
                break
        for chain, (left, right) in enumerate(channels if len(channels) == 4 else []):
            outside = [index for index, x in bits[chain * chain_width:(chain + 1) * chain_width]
                       if not left <= x <= right]
            if outside:
                misses.append(f"{base} bits of chain {chain} lie outside its bank pair, such as [{outside[0]}]")


def in_signal_layers(layer):
    if layer not in ROUTING_ORDER:
        return False
    index = ROUTING_ORDER.index(layer)
    return ROUTING_ORDER.index(SIGNAL_LAYERS[0]) <= index <= ROUTING_ORDER.index(SIGNAL_LAYERS[1])


def check_layers(design, settings_path, misses):
    try:
        settings = Path(settings_path).read_text()
    except OSError as error:
        raise Miss(f"cannot read settings {settings_path}: {error}")
    match = re.search(r"^\s*set_routing_layers\s+(.*)$", settings, re.M)
    if not match:
        raise Miss(f"{settings_path} has no set_routing_layers")
    ranges = {kind: (low, high) for kind, low, high in
              re.findall(r"-(signal|clock)\s+(\w+)-(\w+)", match.group(1))}
    if ranges.get("signal") != SIGNAL_LAYERS:
        misses.append(f"signal layers are {ranges.get('signal')}, not {SIGNAL_LAYERS}")
    if "clock" in ranges and not all(in_signal_layers(layer) for layer in ranges["clock"]):
        misses.append(f"clock layers {ranges['clock']} leave {SIGNAL_LAYERS[0]}..{SIGNAL_LAYERS[1]}")
    print(f"routing layers: signal {'-'.join(ranges.get('signal', ('?',)))}, "
          f"clock {'-'.join(ranges.get('clock', ('?',)))}")

    # Wires and patches
    length, segments, patches, vias, access = {}, 0, 0, 0, 0
    for (kind, key), (count, total, net) in sorted(design["routing"].items()):
        if kind == "via":
            continue
        if kind == "wire":
            segments += count
            length[key] = total / design["scale"]
            if not in_signal_layers(key):
                misses.append(f"signal wires on {key}: {count} segments, {length[key]:.3f} um, such as net {net}")
        else:
            patches += count
            if not in_signal_layers(key):
                misses.append(f"signal patches on {key}: {count}, such as net {net}")

    # A via from M1 lands on a cell pin, so its M1 shape is pin access and only its top layer is routing.
    for (kind, key), (count, _, net) in sorted(design["routing"].items()):
        if kind != "via":
            continue
        vias += count
        bottom, top = design["vias"][key]
        if bottom == PIN_ACCESS_LAYER:
            access += count
            bottom = top
        outside = [layer for layer in dict.fromkeys((bottom, top)) if not in_signal_layers(layer)]
        if outside:
            misses.append(f"signal vias {key} on {', '.join(outside)}: {count}, such as net {net}")

    order = sorted(length, key=lambda layer: (layer not in ROUTING_ORDER, layer))
    wire = ", ".join(f"{layer} {length[layer]:.0f}" for layer in order)
    print(f"wiring: {len(design['routed'])} of {len(design['nets'])} nets routed, "
          f"power nets {' '.join(design['power']) or 'none'} not judged")
    print(f"wire um: {wire or 'none'} ({segments} segments, {patches} patches)")
    print(f"vias: {vias}, {access} of them from {PIN_ACCESS_LAYER} pin access")


def check_chains(design, masters, misses):
    nets = design["nets"]
    components = design["components"]
    net_of = {}
    for net, connections in nets.items():
        for owner, pin in connections:
            net_of[(owner, pin)] = net

    def direction(owner, pin):
        if owner == "PIN":
            return "PORT"
        return masters[components[owner]["master"]]["pins"].get(pin, "INPUT")

    def driver(net):
        for owner, pin in nets.get(net, []):
            if owner == "PIN":
                return ("PIN", pin)
            if direction(owner, pin) == "OUTPUT":
                return (owner, pin)
        return None

    def domain(flop):
        net = net_of.get((flop, "CLK"))
        for _ in range(32):
            source = driver(net) if net else None
            if source is None:
                return None
            owner, pin = source
            if owner == "PIN":
                return pin
            master = components[owner]["master"]
            if not (master.startswith("ICG") or repeater(master)):
                return None
            net = net_of.get((owner, "CLK" if master.startswith("ICG") else "A"))
        return None

    def repeater(master):
        """A buffer or inverter: one signal input, one output."""
        ways = [way for name, way in masters[master]["pins"].items() if name not in ("VDD", "VSS")]
        return sorted(ways) == ["INPUT", "OUTPUT"]

    def next_stage(net):
        """Scan inputs and scan_out ports reached from a net through buffers and inverters."""
        found, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for owner, pin in nets.get(current, []):
                if owner == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                    continue
                master = components[owner]["master"]
                if pin == "SI" and master.startswith("SDF"):
                    found.append((owner, pin))
                elif repeater(master):
                    output = next(name for name, way in masters[master]["pins"].items() if way == "OUTPUT")
                    pending.append(net_of.get((owner, output)))
        return found

    # Spare flops hold SI, SE and the clock on their module's low tie and belong to no chain.
    scan_flops = {name for name, component in components.items()
                  if component["master"].startswith("SDF") and not name.startswith("spare")}
    spare_flops = {name for name, component in components.items()
                   if component["master"].startswith("SDF") and name.startswith("spare")}
    scan_inputs = sorted((bit(name)[1], name) for name in design["pins"] if name.startswith("scan_in["))
    if not scan_inputs:
        raise Miss("the DEF has no scan_in pins")
    visited, lengths = set(), []
    for index, port in scan_inputs:
        net = next((net for net, connections in nets.items() if ("PIN", port) in connections), None)
        flops, domains, end = [], set(), None
        while net is not None and len(flops) <= len(scan_flops):
            stages = next_stage(net)
            if len(stages) != 1:
                end = f"{len(stages)} successors after {len(flops)} flops"
                break
            owner, pin = stages[0]
            if owner == "PIN":
                end = pin
                break
            flops.append(owner)
            domains.add(domain(owner))
            net = net_of.get((owner, "QN"))
        visited.update(flops)
        lengths.append(len(flops))
        if end != f"scan_out[{index}]":
            misses.append(f"chain {index} from {port} ends at {end}, not scan_out[{index}]")
            continue
        if len(flops) > CHAIN_LIMIT:
            misses.append(f"chain {index} has {len(flops)} flops, more than {CHAIN_LIMIT}")
        if len(domains) != 1 or None in domains:
            misses.append(f"chain {index} spans clock domains {sorted(map(str, domains))}")
        print(f"chain {index}: {len(flops)} flops, {', '.join(sorted(map(str, domains)))}")
    missing = scan_flops - visited
    if missing:
        misses.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    # An ECO may stitch spare flops that it takes into a chain.
    stitched = len(visited & spare_flops)
    print(f"scan: {len(lengths)} chains, {sum(lengths) - stitched} of {len(scan_flops)} scan flops and {stitched} "
          f"spare flops on them, longest {max(lengths)}; {len(spare_flops) - stitched} spare scan flops off the chains")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--settings", required=True, help="the flow's settings file")
    parser.add_argument("--lef", action="append", help="LEF files; default the kit's")
    arguments = parser.parse_args()
    misses = []
    try:
        masters, vias = read_lef(arguments.lef or [PLATFORM / "lef" / name for name in LEF_FILES])
        design = read_def(arguments.def_file, vias)
        check_outline(design, masters, misses)
        channels = check_macros(design, masters, misses)
        check_pins(design, channels, misses)
        check_layers(design, arguments.settings, misses)
        check_chains(design, masters, misses)
    except Miss as error:
        print(f"FLOORPLAN CHECK FAIL: {error}")
        sys.exit(2)
    for miss in misses:
        print(f"miss: {miss}")
    if misses:
        print(f"FLOORPLAN CHECK FAIL: {len(misses)} misses")
        sys.exit(1)
    print("FLOORPLAN CHECK PASS")


if __name__ == "__main__":
    main()
