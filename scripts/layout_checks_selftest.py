#!/usr/bin/env python3
"""Bad inputs for the layout checks"""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
BANK_WIDTH = 8.36


def run(arguments):
    result = subprocess.run([sys.executable] + arguments, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def expect_miss(name, arguments, text):
    """The check must exit 1 and name the miss."""
    code, output = run(arguments)
    passed = code == 1 and text in output
    print(f"selftest: {'pass' if passed else 'FAIL'} {name}: exit {code}"
          + ("" if text in output else f", no line with '{text}'"))
    if not passed:
        print(output[-2000:])
    return passed


def expect_pass(name, arguments):
    code, output = run(arguments)
    print(f"selftest: {'pass' if code == 0 else 'FAIL'} {name}: exit {code}")
    if code:
        print(output[-2000:])
    return code == 0


def slvt_netlist(path):
    """A netlist whose cells are half SLVT."""
    with open(path, "w") as handle:
        handle.write("module bad(a, y);\n  input a;\n  output y;\n")
        for index in range(10):
            flavour = "SL" if index % 2 else "R"
            handle.write(f"  INVx1_ASAP7_75t_{flavour} \\u_dw.g{index}  (.A(a), .Y(y));\n")
        handle.write("endmodule\n")


def broken_layout(source, target):
    """The placed DEF with a row SRAM turned round, an activation pin on the east edge, a chain cut and
    bank 1 pulled to 0.01 um from bank 0."""
    with open(source) as handle:
        text = handle.read()
    text, turned = re.subn(r"(- u_act_input\.u_row_sram0\.u_macro fakeram_256x64 \+ \w+ \( -?\d+ -?\d+ \) )FN",
                           r"\1N", text, count=1)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    text, moved = re.subn(r"(- act_tdata\[0\] \+ NET.*?\+ PLACED \( )(-?\d+)( -?\d+ \) )",
                          lambda match: match.group(1) + die.group(3) + match.group(3), text, count=1, flags=re.S)
    text, cut = re.subn(r"\( (\S+) SI \)", "", text, count=1)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    bank0 = re.search(r"- u_bank_arbiter\.u_bank0\.u_macro fakeram7_256x32 \+ \w+ \( (-?\d+) ", text)
    pulled = 0
    if bank0:
        pulled_x = int(bank0.group(1)) + round((BANK_WIDTH + 0.01) * units)
        text, pulled = re.subn(r"(- u_bank_arbiter\.u_bank1\.u_macro fakeram7_256x32 \+ \w+ \( )-?\d+",
                               lambda match: match.group(1) + str(pulled_x), text, count=1)
    if not (turned and moved and cut and pulled):
        raise SystemExit(f"selftest: could not break the layout ({turned} {moved} {cut} {pulled})")
    with open(target, "w") as handle:
        handle.write(text)


def clock_reports(source, late, short):
    """Copies of a clock sink report: one register 200 ps late, and one cut before its end line."""
    with open(source) as handle:
        lines = handle.read().splitlines()
    index = next(number for number, line in enumerate(lines) if line.startswith("register "))
    kind, name, arrival = lines[index].split()
    moved = lines[:index] + [f"{kind} {name} {float(arrival) + 200.0:.2f}"] + lines[index + 1:]
    with open(late, "w") as handle:
        handle.write("\n".join(moved) + "\n")
    with open(short, "w") as handle:
        handle.write("\n".join(lines[:-1]) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow-dir", default="build/flow")
    parser.add_argument("--work", default="build/checks/layout")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    vt_mix = os.path.join(HERE, "vt_mix.py")
    utilization = os.path.join(HERE, "utilization.py")
    floorplan_check = os.path.join(HERE, "floorplan_check.py")
    floorplan = os.path.join(args.flow_dir, "2_1_floorplan.def")
    swapped = os.path.join(args.flow_dir, "2_2_scan_swap.def")
    placed = os.path.join(args.flow_dir, "3_place.def")
    for path in (floorplan, swapped, placed):
        if not os.path.exists(path):
            print(f"selftest: cannot run: {path} is missing (make place first)")
            return 2

    netlist = os.path.join(args.work, "slvt.v")
    slvt_netlist(netlist)
    broken = os.path.join(args.work, "broken.def")
    broken_layout(placed, broken)
    clock_report = os.path.join(HERE, "clock_report.py")
    clocks = os.path.join(args.flow_dir, "4_cts.clock.rpt")
    late = os.path.join(args.work, "late.clock.rpt")
    short = os.path.join(args.work, "short.clock.rpt")
    if os.path.exists(clocks):
        clock_reports(clocks, late, short)

    results = [
        expect_miss("vt_mix on a netlist of 50% SLVT", [vt_mix, netlist], "SLVT share 50.0% is over 32.0%"),
        expect_miss("utilization before the scan swap against 54%", [utilization, floorplan, "--target", "54"],
                    "is not within 1.0 points of 54.0%"),
        expect_pass("utilization after the scan swap against 54%", [utilization, swapped, "--target", "54"]),
        expect_miss("floorplan_check on a turned row SRAM", [floorplan_check, broken, "--swap-def", swapped],
                    "u_act_input.u_row_sram0.u_macro N: pins face west (plan: east)"),
        expect_miss("floorplan_check on an activation pin on the east edge",
                    [floorplan_check, broken, "--swap-def", swapped], "pin act_tdata[0] on the east edge"),
        expect_miss("floorplan_check on a cut chain", [floorplan_check, broken, "--swap-def", swapped],
                    "without reaching scan_out"),
        expect_miss("floorplan_check on bank columns 0.01 um apart", [floorplan_check, broken, "--swap-def", swapped],
                    "MISS u_bank0 and u_bank1 stand back to back 0.010 um apart"),
    ]
    if os.path.exists(clocks):
        results += [
            expect_miss("clock_report with one register 200 ps late", [clock_report, late], "FAIL skew"),
            expect_miss("clock_report on a report cut before its end line", [clock_report, short], "cut short"),
        ]
    else:
        print(f"selftest: clock_report not tried: {clocks} is missing (make cts first)")
        results.append(False)
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
