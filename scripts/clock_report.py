#!/usr/bin/env python3
"""Clock insertion delay and skew"""

import argparse
import re
import sys

INSERTION_LIMIT_PS = 350.0
SKEW_LIMIT_PS = 80.0
MACRO_COUNT = 9

HEADER = re.compile(r"^clock (\S+) corner (\S+)$")
SINK = re.compile(r"^(register|macro) (\S+) (-?\d+(?:\.\d+)?)$")
FOOTER = re.compile(r"^end registers (\d+) macros (\d+)$")


def read_report(path):
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    if not lines:
        raise ValueError(f"{path}: empty report")
    header = HEADER.match(lines[0])
    if not header:
        raise ValueError(f"{path}:1: no clock header: {lines[0]!r}")
    footer = FOOTER.match(lines[-1]) if len(lines) > 1 else None
    if not footer:
        raise ValueError(f"{path}: report is cut short (no end line)")
    sinks = []
    for number, line in enumerate(lines[1:-1], start=2):
        match = SINK.match(line)
        if not match:
            raise ValueError(f"{path}:{number}: unparsed line: {line!r}")
        sinks.append((match.group(1), match.group(2), float(match.group(3))))
    counts = {kind: sum(1 for sink in sinks if sink[0] == kind) for kind in ("register", "macro")}
    if counts["register"] != int(footer.group(1)) or counts["macro"] != int(footer.group(2)):
        raise ValueError(f"{path}: sink counts {counts} differ from the end line {lines[-1]!r}")
    return header.group(1), header.group(2), sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="clock sink report written by the layout flow")
    parser.add_argument("--corner", default="slow", help="corner that the report must be of")
    parser.add_argument("--macros", type=int, default=MACRO_COUNT, help="macro clock pins expected")
    args = parser.parse_args()

    print(f"reading {args.report}")
    try:
        clock, corner, sinks = read_report(args.report)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    if corner != args.corner:
        print(f"FAIL report is of corner {corner}, not {args.corner}")
        return 1

    registers = [sink for sink in sinks if sink[0] == "register"]
    macros = [sink for sink in sinks if sink[0] == "macro"]
    if not registers:
        print("FAIL no register clock pins in the report")
        return 1
    if len(macros) != args.macros:
        print(f"FAIL {len(macros)} macro clock pins in the report, {args.macros} expected")
        return 1

    earliest = min(sinks, key=lambda sink: sink[2])
    latest = max(sinks, key=lambda sink: sink[2])
    insertion = latest[2]
    mean = sum(sink[2] for sink in sinks) / len(sinks)
    skew = latest[2] - earliest[2]
    register_skew = max(s[2] for s in registers) - min(s[2] for s in registers)
    print(f"clock {clock} at corner {corner}: {len(registers)} registers, {len(macros)} macros")
    print(f"  earliest  {earliest[2]:7.1f} ps  {earliest[1]}")
    print(f"  latest    {latest[2]:7.1f} ps  {latest[1]}")
    print(f"  mean      {mean:7.1f} ps")
    for kind, name, arrival in sorted(macros, key=lambda sink: sink[1]):
        print(f"  macro     {arrival:7.1f} ps  {name}")
    print(f"insertion delay {insertion:.1f} ps (limit {INSERTION_LIMIT_PS:.0f})")
    print(f"skew {skew:.1f} ps with macros, {register_skew:.1f} ps registers alone (limit {SKEW_LIMIT_PS:.0f})")

    failed = False
    if insertion > INSERTION_LIMIT_PS:
        print(f"FAIL insertion delay {insertion:.1f} ps is over {INSERTION_LIMIT_PS:.0f} ps")
        failed = True
    if skew > SKEW_LIMIT_PS:
        print(f"FAIL skew {skew:.1f} ps is over {SKEW_LIMIT_PS:.0f} ps")
        failed = True
    if failed:
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
