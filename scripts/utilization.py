#!/usr/bin/env python3
"""Core utilization of a DEF"""

import argparse
import glob
import os
import re
import sys
from dataclasses import dataclass, field

PHYSICAL_FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")


@dataclass
class Master:
    name: str
    width: float
    height: float
    block: bool
    pins: dict = field(default_factory=dict)      # name -> direction
    pin_x: dict = field(default_factory=dict)     # name -> list of x centres in the master's frame


@dataclass
class Component:
    name: str
    cell: str
    status: str
    x: float
    y: float
    orient: str


@dataclass
class Pin:
    name: str
    net: str
    direction: str
    layer: str
    x: float
    y: float


@dataclass
class Design:
    units: int
    die: tuple
    rows: list
    components: dict
    pins: dict
    blockages: list
    nets: dict                                    # net -> list of (instance or "PIN", pin)


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Masters with size, class and pins from LEF files."""
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                continue
            master = Master(name, float(size.group(1)), float(size.group(2)),
                            bool(re.search(r"CLASS\s+BLOCK", body)))
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\S+", body, re.S | re.M):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                master.pins[pin_name] = direction.group(1) if direction else "INOUT"
                master.pin_x[pin_name] = [
                    (float(rect.group(1)) + float(rect.group(3))) / 2
                    for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)]
            masters[name] = master
    if not masters:
        raise ValueError("no MACRO with a SIZE in the LEF files")
    return masters


def statements(section):
    """Statements of a DEF section, each starting with '-'."""
    for chunk in section.split(";"):
        chunk = chunk.strip()
        if chunk.startswith("-"):
            yield chunk[1:].strip()


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    scale = int(units.group(1))
    to_um = lambda value: int(value) / scale

    rows = []
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        rows.append((site, to_um(x), to_um(y), int(count_x) * to_um(step_x), int(count_y)))

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        return match.group(1) if match else ""

    components = {}
    for entry in statements(section("COMPONENTS")):
        words = entry.split()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        status, x, y, orient = (place.group(1), to_um(place.group(2)), to_um(place.group(3)), place.group(4)) \
            if place else ("UNPLACED", 0.0, 0.0, "N")
        components[unescape(words[0])] = Component(unescape(words[0]), words[1], status, x, y, orient)

    pins = {}
    for entry in statements(section("PINS")):
        name = unescape(entry.split()[0])
        net = re.search(r"\+\s*NET\s+(\S+)", entry)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
        layer = re.search(r"\+\s*LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s*(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        pins[name] = Pin(name, unescape(net.group(1)) if net else name,
                         direction.group(1) if direction else "",
                         layer.group(1) if layer else "",
                         to_um(place.group(2)) if place else None,
                         to_um(place.group(3)) if place else None)

    blockages = []
    for block in re.finditer(r"-\s+PLACEMENT(.*?);", section("BLOCKAGES"), re.S):
        for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block.group(1)):
            blockages.append(tuple(to_um(value) for value in rect.groups()))

    nets = {}
    for entry in statements(section("NETS")):
        name = unescape(entry.split()[0])
        nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]

    return Design(scale, tuple(to_um(value) for value in die.groups()), rows, components, pins, blockages, nets)


def core_box(design):
    """The core as the bounding box of the rows; a row is as tall as the step between rows."""
    if not design.rows:
        raise ValueError("no ROW statements, so no core")
    levels = sorted({row[2] for row in design.rows})
    height = min((upper - lower for lower, upper in zip(levels, levels[1:])), default=0.0)
    if height <= 0:
        raise ValueError("fewer than two row heights, so no row height")
    x0 = min(row[1] for row in design.rows)
    x1 = max(row[1] + row[3] for row in design.rows)
    return x0, levels[0], x1, levels[-1] + height


def utilization(design, masters):
    """Cells, taps and macros over the core, and the parts of the sum."""
    x0, y0, x1, y1 = core_box(design)
    parts = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    missing = set()
    for component in design.components.values():
        master = masters.get(component.cell)
        if master is None:
            missing.add(component.cell)
            continue
        area = master.width * master.height
        if master.block:
            parts["macros"] += area
        elif TAP.match(component.cell):
            parts["taps"] += area
        elif not PHYSICAL_FILL.match(component.cell):
            parts["cells"] += area
    if missing:
        raise ValueError("cells without a LEF size: " + ", ".join(sorted(missing)))
    core = (x1 - x0) * (y1 - y0)
    return 100.0 * sum(parts.values()) / core, core, parts


def default_lefs():
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    return sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef")) + \
        [f"{platform}/lef/{name}.lef" for name in ("fakeram_256x64", "fakeram7_256x32", "fakeram_256x128")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or floorplanned DEF")
    parser.add_argument("--lef", action="append", help="cell and macro LEF files (default: the kit's)")
    parser.add_argument("--target", type=float, help="utilization in percent that the DEF must meet")
    parser.add_argument("--tolerance", type=float, default=1.0, help="allowed distance from --target, in points")
    parser.add_argument("--max", type=float, help="highest utilization in percent")
    args = parser.parse_args()

    masters = read_lef(args.lef or default_lefs())
    design = read_def(args.def_file)
    percent, core, parts = utilization(design, masters)
    x0, y0, x1, y1 = core_box(design)
    print(f"utilization: {args.def_file}")
    print(f"utilization: die {design.die[2] - design.die[0]:.3f} x {design.die[3] - design.die[1]:.3f} um, "
          f"core {x1 - x0:.3f} x {y1 - y0:.3f} um = {core:.0f} um2")
    print(f"utilization: cells {parts['cells']:.0f} um2, taps {parts['taps']:.0f} um2, macros {parts['macros']:.0f} um2")
    print(f"utilization: {percent:.1f}%")

    misses = []
    if args.target is not None and abs(percent - args.target) > args.tolerance:
        misses.append(f"{percent:.1f}% is not within {args.tolerance:.1f} points of {args.target:.1f}%")
    if args.max is not None and percent > args.max:
        misses.append(f"{percent:.1f}% is over {args.max:.1f}%")
    for miss in misses:
        print(f"utilization: MISS {miss}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
