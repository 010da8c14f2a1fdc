#!/usr/bin/env python3
"""Standard-cell power of a sign-off instances.tsv grouped by cause, from the routed netlist's connectivity."""

import argparse
import csv
import gzip
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

LIBRARIES = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def output_pins():
    pins = defaultdict(set)
    for path in sorted(LIBRARIES.glob("asap7sc7p5t_*_TT_*.lib*")):
        opener = gzip.open if path.suffix == ".gz" else open
        cell = None
        pin = None
        with opener(path, "rt") as library:
            for line in library:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)", line)
                if match:
                    cell = match.group(1)
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)", line)
                if match:
                    pin = match.group(1)
                if cell and pin and re.match(r"\s*direction\s*:\s*output", line):
                    pins[cell].add(pin)
    if not pins:
        sys.exit(f"no typical Liberty view of the kit's cells in {LIBRARIES}")
    return pins


def read_netlist(path):
    text = Path(path).read_text()
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("instances")
    parser.add_argument("activity", help="sign-off's activity/activity.tcl")
    parser.add_argument("--top", type=int, default=25)
    arguments = parser.parse_args()

    outputs = output_pins()
    netlist = read_netlist(arguments.netlist)
    power = {}
    with open(arguments.instances) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            power[row["instance"]] = (row["cell"], float(row["total_w"]) * 1000)
    missing = [name for name, (cell, _) in power.items() if not PHYSICAL.match(cell) and name not in netlist]
    if missing:
        sys.exit(f"{len(missing)} instances of the power table are not in the netlist, e.g. {missing[:3]}")

    # DRIVERS AND SINKS
    driver = {}
    sinks = defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()) or (cell.startswith("fakeram") and pin.startswith("rd_out")):
                driver[net] = (name, pin)
            else:
                sinks[net].append((name, pin))

    # CLOCK ROOTS
    # Walk back from every clock pin through buffers and inverters to a port or a clock gate.
    tree = set()
    after_gate = set()
    root_of = {}

    def root(net):
        seen = []
        while net in driver:
            name, _ = driver[net]
            cell = netlist[name][0]
            if CLOCK_GATE.match(cell):
                tree.update(seen)
                after_gate.update(seen)
                return ("gated", name)
            if not BUFFER.match(cell):
                return ("logic", name)
            seen.append(name)
            net = netlist[name][1]["A"]
        tree.update(seen)
        return ("port", net)

    for name, (cell, pins) in netlist.items():
        if REGISTER.match(cell) or CLOCK_GATE.match(cell):
            root_of[name] = root(pins["CLK"])
        elif cell.startswith("fakeram"):
            root_of[name] = root(pins["clk"])

    # SCAN-IN HOLD BUFFERS
    # As the scan report counts them: a hold buffer is on a scan path when the hold buffers behind it end on an SI pin.
    def on_scan_path(name, depth=0):
        for sink, pin in sinks[netlist[name][1]["Y"]]:
            if sink.startswith("hold") and depth < 20:
                if on_scan_path(sink, depth + 1):
                    return True
            elif pin == "SI":
                return True
        return False

    # ACTIVITY OF REGISTER OUTPUTS
    toggles = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\.(QN|Q)\)" \{(\S+) (\S+)\}')
    with open(arguments.activity) as activity:
        for line in activity:
            match = pattern.match(line)
            if match:
                toggles[match.group(1).replace("\\", "")] = float(match.group(3))
    clock_rate = 2 * 1.1001e9

    groups = defaultdict(lambda: [0, 0.0])
    gated = defaultdict(lambda: [0, 0.0])
    registers = defaultdict(lambda: [0, 0.0, 0.0, set()])
    for name, (cell, milliwatts) in power.items():
        if PHYSICAL.match(cell):
            continue
        if cell.startswith("fakeram"):
            group = "macros"
        elif name.startswith("spare"):
            group = "spare cells (inputs tied, leakage only)"
        elif CLOCK_GATE.match(cell):
            group = f"clock gates ({root_of[name][0]} clock)"
        elif name in after_gate:
            group = "clock tree buffers behind clock gates"
        elif name.startswith("clkbuf_macro"):
            group = "clock buffers of the macros"
        elif name in tree:
            group = "clock tree buffers and inverters"
        elif REGISTER.match(cell):
            kind, source = root_of[name]
            if kind == "port":
                group = f"registers, free-running {source}"
            else:
                group = f"registers, gated clock"
            enable = "DFFE" in name or "SDFFCE" in name or "SDFFE" in name
            base = re.sub(r"\$_\w+_$", "", name)
            base = re.sub(r"\[\d+\]", "[]", base)
            key = (base, kind == "port", enable)
            registers[key][0] += 1
            registers[key][1] += milliwatts
            registers[key][2] += toggles.get(name, 0.0)
            if kind != "port":
                gated[source][0] += 1
                gated[source][1] += milliwatts
        elif name.startswith("hold"):
            group = "hold buffers, scan-in" if on_scan_path(name) else "hold buffers, functional"
        else:
            group = "other combinational"
        groups[group][0] += 1
        groups[group][1] += milliwatts

    total = sum(milliwatts for group, (_, milliwatts) in groups.items() if group != "macros")
    print(f"{'group':45} {'cells':>7} {'mW':>8}")
    for group, (count, milliwatts) in sorted(groups.items(), key=lambda item: -item[1][1]):
        print(f"{group:45} {count:7d} {milliwatts:8.3f}")
    print(f"{'standard cells':45} {sum(c for g, (c, _) in groups.items() if g != 'macros'):7d} {total:8.3f}")

    print(f"\nregister groups on free-running clocks with an enable, by power:")
    print(f"{'register':64} {'count':>5} {'mW':>7} {'Q changes per cycle':>20}")
    chosen = sorted((item for item in registers.items() if item[0][1] and item[0][2]), key=lambda item: -item[1][1])
    for (base, _, _), (count, milliwatts, rate, _) in chosen[:arguments.top]:
        print(f"{base:64} {count:5d} {milliwatts:7.3f} {rate / count / (clock_rate / 2):20.4f}")

    print(f"\nregister groups on free-running clocks without an enable, by power:")
    chosen = sorted((item for item in registers.items() if item[0][1] and not item[0][2]), key=lambda item: -item[1][1])
    for (base, _, _), (count, milliwatts, rate, _) in chosen[:arguments.top]:
        print(f"{base:64} {count:5d} {milliwatts:7.3f} {rate / count / (clock_rate / 2):20.4f}")

    print(f"\nfree-running registers by enable:")
    for enable in (True, False):
        rows = [value for key, value in registers.items() if key[1] and key[2] == enable]
        print(f"  enable {enable}: {sum(r[0] for r in rows)} registers, {sum(r[1] for r in rows):.3f} mW")

    prefixes = defaultdict(lambda: [0, 0.0])
    for (base, free, enable), (count, milliwatts, _, _) in registers.items():
        if free and enable:
            prefix = re.sub(r"\.[^.]*$", "", base)
            prefix = re.sub(r"\[\d+\]", "[*]", prefix)
            prefixes[prefix][0] += count
            prefixes[prefix][1] += milliwatts
    print(f"\nfree-running enable registers by instance:")
    for prefix, (count, milliwatts) in sorted(prefixes.items(), key=lambda item: -item[1][1]):
        print(f"  {prefix:50} {count:6d} {milliwatts:7.3f}")

    print(f"\ngated registers by clock gate:")
    for source, (count, milliwatts) in sorted(gated.items(), key=lambda item: -item[1][1]):
        print(f"  {source:60} {count:6d} {milliwatts:7.3f}")


if __name__ == "__main__":
    main()
