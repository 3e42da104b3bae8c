#!/usr/bin/env python3
"""Workload power by part, from a sign-off run's own power figures and per-instance report"""
import argparse
import gzip
import json
import re
import sys
from pathlib import Path

PARTS = ["macros, clock-pin energy", "macros, other Liberty power", "macros, fixed figures",
         "clock tree buffers", "clock gates", "registers", "logic"]
MACRO = re.compile(r"^fakeram")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
GATE = re.compile(r"^ICG")
TREE_NAME = re.compile(r"^clk(buf)?_")
TREE_CELL = re.compile(r"^(BUF|INV|HB)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def clock_pin_energy(lib_path):
    """Energy of one clock edge at a macro's clk pin, in joules, from its Liberty view"""
    opener = gzip.open if str(lib_path).endswith(".gz") else open
    with opener(lib_path, "rt") as handle:
        text = handle.read()
    unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?', text)
    match = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n\s*\}\s*\n\s*\n", text, re.S)
    if not match:
        raise SystemExit(f"power_parts: no clk pin in {lib_path}")
    values = [float(v) for block in re.findall(r'(?:rise|fall)_power\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*"([^"]*)"',
                                                  match.group(1))
              for v in block.split(",")]
    if not values or max(values) != min(values):
        raise SystemExit(f"power_parts: the clk pin energy of {lib_path} is missing or not constant: {values}")
    if unit is None:
        raise SystemExit(f"power_parts: no power unit in {lib_path}")
    # The views give energy in pJ with a power unit of mW or uW alike
    return values[0] * 1e-12


def macro_clock_drivers(netlist):
    """For each macro instance, the instance pin that drives its clk pin"""
    text = Path(netlist).read_text()
    statements = text.split(";")
    clock_nets = {}
    drivers = {}
    for statement in statements:
        head = re.match(r"\s*(\S+)\s+(\S+)\s*\(", statement)
        if not head:
            continue
        cell, name = head.groups()
        name = name.lstrip("\\")
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", statement):
            net = net.lstrip("\\").strip()
            if MACRO.match(cell) and pin == "clk":
                clock_nets[name] = net
            if pin in ("Y", "GCLK"):
                drivers[net] = f"{name}.{pin}"
    result = {}
    for macro, net in clock_nets.items():
        if net not in drivers:
            raise SystemExit(f"power_parts: no driver found for {macro}/clk on {net}")
        result[macro] = drivers[net]
    return result


def read_activity(path, keys):
    """Transition density of the named instance pins, per second"""
    wanted = {key: None for key in keys}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match:
                continue
            key = match.group(1).replace("\\[", "[").replace("\\]", "]")
            if key in wanted:
                wanted[key] = float(match.group(2))
    missing = [key for key, value in wanted.items() if value is None]
    if missing:
        raise SystemExit(f"power_parts: no activity for {', '.join(missing)} in {path}")
    return wanted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="the sign-off command's output folder of a run with the power check")
    parser.add_argument("--netlist", required=True, help="final netlist of the layout that the run read")
    parser.add_argument("--lib", action="append", required=True, help="Liberty view of each SRAM macro")
    parser.add_argument("--label", default=None, help="name of the run in the table")
    parser.add_argument("--json", default=None, help="write the parts to this file too")
    args = parser.parse_args()

    run = Path(args.run)
    for needed in ("report.json", "power/instances.tsv", "activity/activity.tcl"):
        if not (run / needed).is_file():
            raise SystemExit(f"power_parts: {run} has no {needed}; run the sign-off command's power check first")
    figures = json.loads((run / "report.json").read_text())["figures"]
    for key in ("power_mw", "macro_power_mw", "workload_ns"):
        if key not in figures:
            raise SystemExit(f"power_parts: {run}/report.json has no figure {key}")

    # Clock-edge energy of each macro master
    energy = {}
    for lib in args.lib:
        master = Path(lib).name.split(".")[0]
        energy[master] = clock_pin_energy(lib)

    # Sum the per-instance report by part
    parts = {part: 0.0 for part in PARTS}
    counts = {part: 0 for part in PARTS}
    macros = {}
    rows = 0
    with open(run / "power" / "instances.tsv") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit(f"power_parts: unexpected columns {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SystemExit(f"power_parts: unparsed line {line!r}")
            name, cell = fields[0], fields[1]
            total = float(fields[5]) * 1e3
            rows += 1
            if MACRO.match(cell):
                macros[name] = (cell, total)
                continue
            if PHYSICAL.match(cell):
                if total:
                    raise SystemExit(f"power_parts: {name} ({cell}) draws {total} mW")
                continue
            if GATE.match(cell):
                part = "clock gates"
            elif REGISTER.match(cell):
                part = "registers"
            elif TREE_NAME.match(name) and TREE_CELL.match(cell):
                part = "clock tree buffers"
            else:
                part = "logic"
            parts[part] += total
            counts[part] += 1

    # Split each macro's Liberty power into its clock edges and the rest
    drivers = macro_clock_drivers(args.netlist)
    if set(drivers) != set(macros):
        raise SystemExit(f"power_parts: macros in the netlist {sorted(drivers)} and the report {sorted(macros)} differ")
    density = read_activity(run / "activity" / "activity.tcl", drivers.values())
    for name, (cell, total) in macros.items():
        if cell not in energy:
            raise SystemExit(f"power_parts: no Liberty view given for {cell}")
        edges = density[drivers[name]] * energy[cell] * 1e3
        parts["macros, clock-pin energy"] += edges
        parts["macros, other Liberty power"] += total - edges
        counts["macros, clock-pin energy"] += 1
        counts["macros, other Liberty power"] += 1
    liberty = sum(total for _, total in macros.values())
    parts["macros, fixed figures"] = figures["macro_power_mw"] - liberty
    counts["macros, fixed figures"] = len(macros)

    summed = sum(parts.values())
    if abs(summed - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        raise SystemExit(f"power_parts: the parts add up to {summed:.2f} mW, the run's figure is "
                         f"{figures['power_mw']:.2f} mW")

    label = args.label or run.name
    print(f"power_parts: {label}, {rows} instances with fill, workload {figures['workload_ns']:.0f} ns, "
          f"power {figures['power_mw']:.2f} mW (parts add up to {summed:.2f} mW)")
    print(f"{'part':30s} {'cells':>7s} {'mW':>8s} {'share':>6s}")
    for part in PARTS:
        print(f"{part:30s} {counts[part]:7d} {parts[part]:8.2f} {100 * parts[part] / summed:5.1f}%")
    print(f"{'all':30s} {'':7s} {summed:8.2f} 100.0%")
    if args.json:
        Path(args.json).write_text(json.dumps({"label": label, "power_mw": figures["power_mw"],
                                               "parts_mw": parts, "cells": counts}, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
