#!/usr/bin/env python3
"""Pins and outline of two abstract views"""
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="abstract whose pins the other must keep")
    parser.add_argument("view", help="abstract to check")
    args = parser.parse_args()

    name, outline, pins = read_view(args.reference)
    other_name, other_outline, other_pins = read_view(args.view)
    faults = []
    if other_name != name:
        faults.append(f"macro {other_name}, expected {name}")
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
