#!/usr/bin/env python3
"""Share of clk_core cycles in which each SRAM macro is read or written on the bench's workload run,
the macro clock power that a clock gate in each wrapper would leave, and the idle stretches of the run."""

import argparse
import csv
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
PROBE = Path(__file__).resolve().parent / "macro_activity_probe.sv"
MODELS = ["tb/cells/ICGx1_ASAP7_75t_L.v", "tb/models/fakeram7_256x256.v", "tb/models/fakeram_256x128.v"]
PORTS = ["rst_core_n", "fft_valid", "dec_valid", "dec_ready", "est_req_valid", "est_rsp_valid", "noise_valid",
         "axi_valid"]

# Trace columns 1 to 4 in order: buffer enables, buffer writes, bank enables, bank writes
BUFFERS = [("fakeram7_256x256", f"g_chain[{chain}].u_chain_port.u_buffer.u_macro") for chain in range(4)]
BANKS = [("fakeram_256x128", f"g_chain[{chain}].u_chain_port.g_bank[{bank}].u_bank.u_macro")
         for chain in range(4) for bank in range(2)]


def fail(message):
    print(f"macro_activity: {message}", file=sys.stderr)
    sys.exit(1)


def run(command, log):
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(Path(log).read_text()[-3000:], file=sys.stderr)
        fail(f"{command[0]} exited {result.returncode}, see {log}")


def build_and_run(build, period_ns, seed, threads):
    design = json.loads((ROOT / "design.json").read_text())
    sources = MODELS + design["files"] + design["bench"]["files"] + [str(PROBE)]
    build.mkdir(parents=True, exist_ok=True)
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(threads),
         "--timescale", "1ns/1ps", "--top-module", design["bench"]["top"], "-Mdir", str(build / "obj"),
         "-o", "bench"] + sources, build / "build.log")

    trace = build / "trace.txt"
    log = build / "workload.log"
    run([str(build / "obj" / "bench"), f"+verilator+seed+{seed}", "+test=workload", f"+period_ns={period_ns}",
         f"+macro_activity={trace}"], log)
    lines = [line for line in log.read_text().splitlines() if line and not line.startswith("- ")]
    if not lines or lines[-1] != "BENCH PASS":
        fail(f"the workload run did not pass, see {log}")
    return trace


def read_trace(path):
    cycles = []
    with open(path) as trace:
        if trace.readline().split()[:1] != ["time_ns"]:
            fail(f"{path} has no header")
        end_ns = None
        for number, line in enumerate(trace, 2):
            fields = line.split()
            if end_ns is not None:
                fail(f"{path}:{number} follows the closing line")
            if fields[:1] == ["end"] and len(fields) == 2:
                end_ns = float(fields[1])
                continue
            if len(fields) != 6 or len(fields[5]) != len(PORTS):
                fail(f"{path}:{number} unparsed: {line.strip()}")
            buffer_enable, buffer_write, bank_enable, bank_write = (int(field, 16) for field in fields[1:5])
            enable = buffer_enable | bank_enable << 4
            write = buffer_write | bank_write << 4
            ports = dict(zip(PORTS, (bit == "1" for bit in fields[5])))
            cycles.append((float(fields[0]), enable, write, ports))
    if not cycles or end_ns is None:
        fail(f"{path} holds no cycle or has no closing line, so the run did not end")
    return cycles, end_ns


def clock_energy_pj(macro):
    path = PLATFORM / "lib" / "NLDM" / f"{macro}.lib"
    text = path.read_text()
    pin = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n    \}", text, re.S)
    leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([\d.]+)", text, re.M)
    if not pin or not leakage:
        fail(f"{path}: no clk pin or leakage")
    if "when" in pin.group(1):
        fail(f"{path}: clk power depends on a condition, which this estimate leaves out")
    energies = [float(value) for table in re.findall(r"(?:rise|fall)_power.*?values\s*\(\s*\"([^\"]+)\"", pin.group(1), re.S)
                for value in table.split(",")]
    if len(energies) != 4 or len(set(energies)) != 1:
        fail(f"{path}: clk energy is not one value for both edges and every slew: {energies}")
    conditional = re.findall(r"when\s*:\s*\"([^\"]+)\"", text)
    return energies[0], float(leakage.group(1)) / 1000.0, conditional


def stretches(cycles, quiet, minimum):
    found = []
    start = None
    for index, cycle in enumerate(cycles + [None]):
        if cycle is not None and quiet(cycle):
            start = index if start is None else start
            continue
        if start is not None and index - start >= minimum:
            found.append((start, index))
        start = None
    return found


def packet_free(cycle):
    _, _, _, ports = cycle
    return (ports["rst_core_n"] and ports["dec_ready"] and not ports["fft_valid"] and not ports["dec_valid"]
            and not ports["noise_valid"])


def idle(cycle):
    _, enable, _, ports = cycle
    return packet_free(cycle) and enable == 0 and not ports["est_req_valid"] and not ports["est_rsp_valid"]


def shares(cycles, macro):
    count = len(cycles)
    bit = 1 << macro
    either = sum(1 for _, enable, _, _ in cycles if enable & bit)
    write = sum(1 for _, enable, write, _ in cycles if enable & write & bit)
    return (either - write) / count, write / count, either / count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build" / "macro_activity"), help="build folder")
    parser.add_argument("--trace", help="reuse this trace instead of building and running the bench")
    parser.add_argument("--period-ns", type=float, default=0.909)
    parser.add_argument("--seed", type=int, default=1, help="the seed that sign-off's activity run uses")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--instances", help="sign-off's power/instances.tsv, for the macros' power now")
    parser.add_argument("--minimum", type=int, default=100, help="shortest idle stretch reported, in cycles")
    parser.add_argument("--json", help="write the figures here too")
    arguments = parser.parse_args()

    trace = Path(arguments.trace) if arguments.trace else build_and_run(
        Path(arguments.build).resolve(), arguments.period_ns, arguments.seed, arguments.threads)
    cycles, run_ns = read_trace(trace)
    count = len(cycles)
    for before, after in zip(cycles, cycles[1:]):
        if abs(after[0] - before[0] - arguments.period_ns) > 0.002:
            fail(f"the trace steps from {before[0]} to {after[0]} ns, not by one period of {arguments.period_ns} ns")

    now = {}
    if arguments.instances:
        with open(arguments.instances) as table:
            now = {row["instance"]: row for row in csv.DictReader(table, delimiter="\t")}

    # MACROS
    energy = {}
    for kind in ("fakeram7_256x256", "fakeram_256x128"):
        energy[kind], leakage_mw, conditional = clock_energy_pj(kind)
        print(f"{kind}: {energy[kind]} pJ on each clk edge, no condition; leakage {leakage_mw:.4f} mW; "
              f"conditional power only on: {sorted(set(conditional)) or 'none'}")

    print(f"\nworkload run: {count} clk_core cycles in {run_ns:.3f} ns (the run's end, reset included)")
    header = f"{'kind':18} {'instance':48} {'read %':>7} {'write %':>7} {'either %':>8}"
    if now:
        header += f" {'now mW':>7} {'gated mW':>8}"
    print(header)
    rows = []
    totals = [0.0, 0.0]
    for macro, (kind, instance) in enumerate(BUFFERS + BANKS):
        read, write, either = shares(cycles, macro)
        clock_now_mw = 2 * energy[kind] * count / run_ns
        clock_gated_mw = clock_now_mw * either
        row = {"kind": kind, "instance": instance, "read": read, "write": write, "either": either,
               "clock_now_mw": clock_now_mw, "clock_gated_mw": clock_gated_mw}
        line = f"{kind:18} {instance:48} {100 * read:7.2f} {100 * write:7.2f} {100 * either:8.2f}"
        if now:
            if instance not in now:
                fail(f"{arguments.instances} has no {instance}")
            row["now_mw"] = float(now[instance]["total_w"]) * 1000
            row["gated_mw"] = row["now_mw"] - clock_now_mw + clock_gated_mw
            totals[0] += row["now_mw"]
            totals[1] += row["gated_mw"]
            line += f" {row['now_mw']:7.3f} {row['gated_mw']:8.3f}"
        rows.append(row)
        print(line)
    clock_now = sum(row["clock_now_mw"] for row in rows)
    clock_gated = sum(row["clock_gated_mw"] for row in rows)
    print(f"macro clock pins: {clock_now:.2f} mW now, {clock_gated:.2f} mW with gated clocks")
    if now:
        print(f"macro power from their views: {totals[0]:.2f} mW now, {totals[1]:.2f} mW with gated clocks")

    # ENABLES AGAINST THE TRAFFIC
    # Each pass reads the 224 words of every buffer and of every published bank and writes 224 words to
    # every shadow bank, and each estimate response reads one word of a bank of every chain, so a macro
    # enabled in any other cycle costs power that the bench cannot see.
    noise_cycles = sum(1 for _, _, _, ports in cycles if ports["noise_valid"])
    responses = sum(1 for _, _, _, ports in cycles if ports["est_rsp_valid"])
    if noise_cycles == 0 or noise_cycles % 64:
        fail(f"{noise_cycles} noise cycles are not whole streams of 64")
    passes = noise_cycles // 64
    words = 224 * passes
    misses = []
    for chain in range(4):
        counts = {}
        for name, macros in (("buffer", [chain]), ("banks", [4 + 2 * chain, 5 + 2 * chain])):
            bits = sum(1 << macro for macro in macros)
            counts[name] = (sum(bin(enable & ~write & bits).count("1") for _, enable, write, _ in cycles),
                            sum(bin(enable & write & bits).count("1") for _, enable, write, _ in cycles))
        expected = {"buffer": (words, None), "banks": (words + responses, words)}
        for name, (reads, writes) in counts.items():
            want_reads, want_writes = expected[name]
            if reads != want_reads or (want_writes is not None and writes != want_writes):
                misses.append(f"chain {chain} {name}: {reads} reads and {writes} writes, expected {want_reads} "
                              f"reads" + (f" and {want_writes} writes" if want_writes is not None else ""))
    print(f"\n{passes} passes and {responses} estimate responses: each buffer read {words} times, each chain's "
          f"banks read {words + responses} and written {words} times")
    for miss in misses:
        print(f"miss: {miss}")

    # IDLE STRETCHES
    windows = {}
    for name, quiet in (("packet_free", packet_free), ("idle", idle)):
        print(f"\n{name} stretches of {arguments.minimum} cycles or more:")
        windows[name] = []
        for start, end in stretches(cycles, quiet, arguments.minimum):
            inside = cycles[start:end]
            either = [shares(inside, macro)[2] for macro in range(12)]
            window = {"from_ns": cycles[start][0], "to_ns": cycles[end][0] if end < count else run_ns,
                      "cycles": end - start, "either": either}
            windows[name].append(window)
            print(f"  {window['from_ns']:10.3f} to {window['to_ns']:10.3f} ns, {window['cycles']:5d} cycles, "
                  f"macro enable share {100 * min(either):.2f} to {100 * max(either):.2f} %")

    if arguments.json:
        Path(arguments.json).write_text(json.dumps({"cycles": count, "run_ns": run_ns, "macros": rows,
                                                    "windows": windows}, indent=1) + "\n")
    if misses:
        print(f"MACRO ACTIVITY FAIL: {len(misses)} misses")
        sys.exit(1)
    print("MACRO ACTIVITY PASS")


if __name__ == "__main__":
    main()
