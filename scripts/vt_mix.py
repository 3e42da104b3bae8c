#!/usr/bin/env python3
"""Threshold voltage mix of a netlist or DEF"""

import argparse
import re
import sys
from collections import Counter, defaultdict

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def verilog_instances(text):
    """Yield (instance, cell) pairs of a structural Verilog netlist."""
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
    for match in statement.finditer(text):
        cell, name = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        yield name.lstrip("\\"), cell


def def_instances(text):
    """Yield (instance, cell) pairs of the COMPONENTS section of a DEF."""
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        yield match.group(1).replace("\\", ""), match.group(2)


def unit_of(name):
    """Instance prefix up to the first hierarchy dot; cells without one belong to the top."""
    head = name.split(".", 1)
    return head[0] if len(head) == 2 else "(top)"


def count(pairs):
    """Cell counts by unit and flavour, and the cells that carry no flavour."""
    counts = defaultdict(Counter)
    other = Counter()
    for name, cell in pairs:
        if PHYSICAL.match(cell):
            continue
        match = CELL.match(cell)
        if not match:
            other[cell] += 1
            continue
        counts[unit_of(name)][FLAVOURS[match.group(1)]] += 1
    return counts, other


def share(counter, flavour):
    total = sum(counter.values())
    return 100.0 * counter[flavour] / total if total else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="structural Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--max-slvt", type=float, default=32.0, help="largest SLVT share in percent")
    parser.add_argument("--min-rvt", type=float, default=None, help="smallest RVT share in percent, if held")
    args = parser.parse_args()

    with open(args.design) as handle:
        text = handle.read()
    pairs = list(def_instances(text) if args.design.endswith(".def") else verilog_instances(text))
    counts, other = count(pairs)
    total = Counter()
    for counter in counts.values():
        total.update(counter)
    if not sum(total.values()):
        print(f"vt_mix: no standard cells found in {args.design}")
        return 2

    print(f"vt_mix: {args.design}")
    print(f"{'unit':<24}{'cells':>8}{'RVT %':>8}{'LVT %':>8}{'SLVT %':>8}")
    for unit in sorted(counts, key=lambda name: -sum(counts[name].values())):
        counter = counts[unit]
        print(f"{unit:<24}{sum(counter.values()):>8}"
              + "".join(f"{share(counter, flavour):>8.1f}" for flavour in ("RVT", "LVT", "SLVT")))
    print(f"{'all':<24}{sum(total.values()):>8}"
          + "".join(f"{share(total, flavour):>8.1f}" for flavour in ("RVT", "LVT", "SLVT")))
    if other:
        print("vt_mix: not counted (no flavour): "
              + ", ".join(f"{cell} {number}" for cell, number in sorted(other.items())))

    misses = []
    if share(total, "SLVT") > args.max_slvt:
        misses.append(f"SLVT share {share(total, 'SLVT'):.1f}% is over {args.max_slvt:.1f}%")
    if args.min_rvt is not None and share(total, "RVT") < args.min_rvt:
        misses.append(f"RVT share {share(total, 'RVT'):.1f}% is under {args.min_rvt:.1f}%")
    for miss in misses:
        print(f"vt_mix: MISS {miss}")
    if not misses:
        print(f"vt_mix: pass, SLVT {share(total, 'SLVT'):.1f}% (at most {args.max_slvt:.1f}%), "
              f"RVT {share(total, 'RVT'):.1f}%")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
