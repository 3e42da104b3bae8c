#!/usr/bin/env python3
"""Pins and outline of two abstract views

By default the view must keep the reference's outline and every pin's block as written. With
--order, for a layout of another outline, each pin must keep its name, direction, edge, layer
and shape size, and each edge its pins' order; only coordinates and the outline may change.
"""
import argparse
import re
import sys
from pathlib import Path


def read_view(path):
    """The macro's outline lines and each pin's block, as written"""
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path}: no MACRO block")
    body = macro.group(2)
    outline = [line.strip() for line in body.split("\n")
               if re.match(r"\s*(CLASS|ORIGIN|FOREIGN|SIZE|SYMMETRY|SITE)\b", line)]
    pins = {match.group(1): match.group(0)
            for match in re.finditer(r"^\s*PIN (\S+)\n.*?^\s*END \1\s*$", body, re.M | re.S)}
    return macro.group(1), outline, pins


def pin_shape(block):
    """A pin's direction, layer and first rectangle"""
    direction = re.search(r"DIRECTION (\w+)", block)
    layer = re.search(r"LAYER (\S+) ;", block)
    rect = re.search(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", block)
    if not (direction and layer and rect):
        return None
    return direction.group(1), layer.group(1), tuple(float(value) for value in rect.groups())


def edges(outline, pins):
    """Each pin's edge from the outline's size, and each edge's pins in order"""
    size = next((line for line in outline if line.startswith("SIZE")), "")
    match = re.match(r"SIZE ([\d.]+) BY ([\d.]+)", size)
    if not match:
        raise ValueError("no SIZE in the outline")
    width, height = float(match.group(1)), float(match.group(2))
    found, faults = {}, []
    for name, block in pins.items():
        shape = pin_shape(block)
        if shape is None:
            if name not in ("VDD", "VSS"):
                faults.append(f"pin {name} has no direction, layer or rectangle")
            continue
        direction, layer, (x0, y0, x1, y1) = shape
        touching = [edge for edge, hit in (("west", abs(x0) < 1e-6), ("east", abs(x1 - width) < 1e-6),
                                           ("south", abs(y0) < 1e-6), ("north", abs(y1 - height) < 1e-6)) if hit]
        if len(touching) != 1:
            if name not in ("VDD", "VSS"):
                faults.append(f"pin {name} touches {touching or 'no edge'}")
            continue
        along = (y0 + y1) / 2 if touching[0] in ("west", "east") else (x0 + x1) / 2
        found[name] = (touching[0], direction, layer, round(x1 - x0, 4), round(y1 - y0, 4), along)
    order = {}
    for name, (edge, *_, along) in found.items():
        order.setdefault(edge, []).append((along, name))
    return found, {edge: [name for _, name in sorted(entries)] for edge, entries in order.items()}, faults


def compare_order(outline, pins, other_outline, other_pins):
    """Faults of a view against the reference's pins, edges and order"""
    found, order, faults = edges(outline, pins)
    other_found, other_order, other_faults = edges(other_outline, other_pins)
    faults = [f"reference: {fault}" for fault in faults] + other_faults
    for name in sorted(set(pins) | set(other_pins)):
        if name not in other_pins:
            faults.append(f"pin {name} is missing")
        elif name not in pins:
            faults.append(f"pin {name} is not in the reference")
        elif name in found and found[name][:5] != other_found.get(name, (None,) * 6)[:5]:
            faults.append(f"pin {name}: edge, direction, layer and size {other_found.get(name, ('none',))[:5]}, "
                          f"expected {found[name][:5]}")
    for edge in sorted(set(order) | set(other_order)):
        if order.get(edge) != other_order.get(edge):
            faults.append(f"the {edge} edge's pins are not in the reference's order")
    return faults, {edge: len(names) for edge, names in order.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="abstract whose pins the other must keep")
    parser.add_argument("view", help="abstract to check")
    parser.add_argument("--order", action="store_true",
                        help="keep names, edges, layers, sizes and order; the outline and coordinates may change")
    args = parser.parse_args()

    name, outline, pins = read_view(args.reference)
    other_name, other_outline, other_pins = read_view(args.view)
    faults = []
    if other_name != name:
        faults.append(f"macro {other_name}, expected {name}")
    if args.order:
        try:
            order_faults, counts = compare_order(outline, pins, other_outline, other_pins)
        except ValueError as error:
            order_faults, counts = [str(error)], {}
        faults += order_faults
        print(f"lef_pins: {args.view} against {args.reference}, {len(pins)} pins, by edge, layer and order")
        for fault in faults[:20]:
            print(f"lef_pins: {fault}")
        if len(faults) > 20:
            print(f"lef_pins: and {len(faults) - 20} more")
        print("lef_pins: FAIL" if faults else "lef_pins: PASS all " + f"{len(pins)} pins keep their names, edges, "
              "directions, layers and sizes, and each edge its order (" +
              ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())) + ")")
        return 1 if faults or not pins else 0
    if other_outline != outline:
        faults.append(f"outline {other_outline}, expected {outline}")
    for pin in sorted(set(pins) | set(other_pins)):
        if pin not in other_pins:
            faults.append(f"pin {pin} is missing")
        elif pin not in pins:
            faults.append(f"pin {pin} is not in the reference")
        elif pins[pin] != other_pins[pin]:
            faults.append(f"pin {pin} differs")
    if not pins:
        faults.append("the reference has no pins")

    print(f"lef_pins: {args.view} against {args.reference}, {len(pins)} pins")
    for fault in faults[:20]:
        print(f"lef_pins: {fault}")
    if len(faults) > 20:
        print(f"lef_pins: and {len(faults) - 20} more")
    print("lef_pins: FAIL" if faults else f"lef_pins: PASS the outline and all {len(pins)} pins, shapes and layers equal")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
