#!/usr/bin/env python3
"""Hand-off views used as a top level uses them"""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

import handoff_sdc_check as sdc_check

SCRIPTS = Path(__file__).resolve().parent

# Largest differences between a port's slack at the top and in the block's flat timing, in ps.
# The views are written from the same layout and parasitics, and the top applies the same
# derates. Measured on hrdata[0] at the slow corner, the top's own driver and 26 um of wire bring
# the clock to the block's pin 6 ps later than the driver that the flat timing puts at the pin,
# the output has 3 ps of wire of its own, and the view's clock-to-output arc reads 12 ps above
# the flat path. Outputs therefore leave late at the top, which flatters hold
# by up to that 12 ps: the top may read at most 12 ps more slack. It may read less by those
# 6 + 3 + 12 ps and 4 ps for the views' tables (25 ps), and by the reference pin's early-late
# spread at that corner. The flat timing credits the clock path that a port's register shares
# with the reference pin, at most that whole spread, and the top sees no shared path.
OPTIMISM_PS = 12.0
PESSIMISM_PS = 25.0

# npu_rst_n is bounded by set_max_delay -ignore_clock_latency from the port. The flat timing
# counts the reference pin's latency into its arrival, and the view folds the clock tree into its
# recovery arc, so the two slacks are not comparable. Both are printed, and with --reset-bound the
# bound must also hold at the top.
NOT_COMPARED = {"npu_rst_n"}

# Warnings that the layout and timing sessions may give, each with the text that it must hold and
# its reason. Any other fails the check.
EXPLAINED_WARNINGS = {
    "PSM-9098": ("Cut off from the main part of net",
                 "the grid generator checks its grid before the straps over the block are laid"),
    "STA-3793": ("u_block/scan_en, u_block/scan_mode",
                 "the views are of function mode, so shift's constants reach no arc inside them"),
}

# Changed arcs that the check must refuse: an output made 100 ps late, which the top reads as less
# slack, and an input's setup made 30 ps short, which it reads as more
SELF_TESTS = [("late_output", "hrdata[0]", "rising_edge", 100.0), ("short_setup", "act_tvalid", "setup_rising", -30.0)]


def run(timer, script, environment, log):
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(timer) + [str(SCRIPTS / script)], env=dict(os.environ, **environment),
                                stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode, Path(log).read_text()


def logical_lines(text):
    return text.replace("\\\n", " ").split("\n")


def harness_sdc(flat_sdc, sinks):
    """Top constraints in plain numbers, and the early-late spread of each port's reference pin.
    Each reference pin's arrival at this corner is added to the delay that counts from it, early or
    late as the timer takes it for that check."""
    lines = ["# Harness constraints, written by scripts/harness_check.py from the block's flat timing"]
    spreads = {}
    for line in logical_lines(Path(flat_sdc).read_text()):
        line = re.sub(r"\s+", " ", line).strip()
        if not line or line.startswith("#") or line.startswith("current_design"):
            continue
        if "get_lib_cells" in line:
            continue
        if line.startswith(("set_input_delay", "set_output_delay")):
            match = sdc_check.DELAY.match(line)
            if not match:
                raise ValueError(f"unparsed delay: {line}")
            direction, value, clock, edge, _, reference, port = match.groups()
            early, late = sinks[clock][reference] if reference else (0.0, 0.0)
            spreads[port] = late - early
            for side in [edge.strip()[1:]] if edge else ["min", "max"]:
                delay = float(value)
                if direction == "input":
                    delay += late if side == "max" else early
                else:
                    delay -= early if side == "max" else late
                lines.append(f"set_{direction}_delay {delay:.4f} -clock [get_clocks {{{clock}}}] -{side} -add_delay "
                             f"[get_ports {{{port}}}]")
            continue
        lines.append(line)
    return "\n".join(lines) + "\n", spreads


def log_faults(log):
    """Errors and unexplained warnings of a session's log."""
    faults = []
    for line in log.split("\n"):
        if "[ERROR" in line or line.startswith("Error"):
            faults.append(f"error: {line.strip()}")
        if match := sdc_check.WARNING.search(line):
            code = match.group(1)
            if code not in EXPLAINED_WARNINGS or EXPLAINED_WARNINGS[code][0] not in line:
                faults.append(f"unexplained warning: {line.strip()}")
    return faults


def compare(flat_ports, top_ports, spreads, bounded=()):
    """Faults, the worst differences of each check, the ports left out, and the ports compared.
    A port of bounded must also keep its setup slack at the top."""
    faults, worst, skipped, compared = [], {}, [], set()
    for port, (direction, setup, hold) in sorted(flat_ports.items()):
        if port not in top_ports:
            faults.append(f"{port}: no port of the harness")
            continue
        if port in NOT_COMPARED:
            top_setup = float(top_ports[port][1])
            if port in bounded:
                if abs(top_setup) > 1e20:
                    faults.append(f"{port}: the bound is not timed at the top")
                elif top_setup < 0:
                    faults.append(f"{port}: the bound misses by {-top_setup:.1f} ps at the top "
                                  f"({float(setup):.1f} ps flat)")
                skipped.append(f"{port}: bounded, setup {top_setup:.1f} ps at the top and "
                               f"{float(setup):.1f} ps flat")
                continue
            skipped.append(f"{port}: not compared, setup {top_setup:.1f} ps at the top and "
                           f"{float(setup):.1f} ps flat")
            continue
        pessimism = PESSIMISM_PS + spreads.get(port, 0.0)
        for check, flat, top in (("setup", setup, top_ports[port][1]), ("hold", hold, top_ports[port][2])):
            flat_open, top_open = abs(float(flat)) > 1e20, abs(float(top)) > 1e20
            if flat_open or top_open:
                if flat_open != top_open:
                    faults.append(f"{port}: {check} is timed {'at the top only' if flat_open else 'in the block only'}")
                continue
            compared.add(port)
            difference = float(top) - float(flat)
            if check not in worst or abs(difference) > abs(worst[check][0]):
                worst[check] = (difference, port, float(flat), float(top))
            if difference > OPTIMISM_PS or difference < -pessimism:
                faults.append(f"{port}: {check} slack {float(top):.1f} ps at the top against {float(flat):.1f} ps "
                              f"flat, {difference:+.1f} ps (bounds +{OPTIMISM_PS:.1f} and -{pessimism:.1f})")
    for port in sorted(set(top_ports) - set(flat_ports)):
        faults.append(f"{port}: no port of the block")
    return faults, worst, skipped, compared


def change_arc(source, target, pin, timing_type, added_ps):
    """Copy a timing view with every table of one arc of one pin changed by the same amount."""
    text = Path(source).read_text()
    start = text.index(f'pin("{pin}")')
    group = text.index(f"timing_type : {timing_type};", start)
    end = text.index("timing()", group) if "timing()" in text[group:text.index("pin(", group)] else text.index("pin(", group)
    body = re.sub(r"values\(([^)]*)\)",
                  lambda table: "values(" + re.sub(r"-?\d+(?:\.\d+)?",
                                                   lambda number: f"{float(number.group(0)) + added_ps:g}",
                                                   table.group(1)) + ")",
                  text[group:end])
    Path(target).write_text(text[:group] + body + text[end:])


def build_harness(args, handoff, work, slow_view):
    """Place, supply and route the harness; faults of the layout session."""
    print("harness: writing the top netlist from the abstract")
    if subprocess.run([sys.executable, str(SCRIPTS / "harness_netlist.py"), str(handoff / "dsc_engine.lef"),
                       "--out", str(work / "dsc_harness.v")]).returncode:
        return ["the top netlist was not written"]
    print("harness: placing the block, joining its supplies and routing every port")
    returncode, log = run(args.timer, "harness_layout.tcl",
                          {"HANDOFF_DIR": str(handoff), "HARNESS_DIR": str(work), "HARNESS_SLOW_LIB": str(slow_view)},
                          work / "layout.log")
    for line in log.split("\n"):
        if line.startswith("harness: ") or "DRT-0199" in line:
            print(f"  {line}")
    faults = log_faults(log)
    counts = re.findall(r"Number of violations = (\d+)", log)
    if not counts or int(counts[-1]) != 0:
        faults.append(f"the router ended with {counts[-1] if counts else 'no count of'} violations")
    if returncode or "harness: layout checks passed" not in log:
        faults.append(f"the layout session did not end on its checks, see {work / 'layout.log'}")
    return faults


def time_harness(args, handoff, work, views, modes):
    """Time each mode at both corners, flat and at the top; faults by mode and corner."""
    found = {}
    for mode in modes:
        sdc = handoff / f"dsc_engine_{mode}.sdc"
        for corner in ("slow", "fast"):
            faults = []
            flat = work / f"flat_{mode}_{corner}"
            returncode, log = sdc_check.run_timer(args.timer, sdc, corner, handoff / "dsc_engine.v",
                                                  handoff / "dsc_engine.spef", flat)
            if returncode or "block_timing: constraints read" not in log:
                found[(mode, corner)] = [f"the flat timing did not run, see {flat}.log"]
                continue
            flat_ports, sinks = sdc_check.read_record(f"{flat}.txt")
            top = work / f"top_{mode}_{corner}"
            text, spreads = harness_sdc(f"{flat}.sdc", sinks)
            Path(f"{top}.sdc").write_text(text)
            returncode, log = run(args.timer, "harness_timing.tcl",
                                  {"HARNESS_CORNER": corner, "HARNESS_OUT": str(top), "HARNESS_LIB": str(views[corner]),
                                   "HARNESS_DB": str(work / "harness.odb"), "HARNESS_SPEF": str(work / "harness.spef"),
                                   "HARNESS_SDC": f"{top}.sdc"}, f"{top}.log")
            faults += log_faults(log)
            if returncode or "harness_timing: constraints read" not in log:
                found[(mode, corner)] = faults + [f"the harness timing did not run, see {top}.log"]
                continue
            top_ports, _ = sdc_check.read_record(f"{top}.txt")
            compared_faults, worst, skipped, compared = compare(flat_ports, top_ports, spreads, args.reset_bound)
            faults += compared_faults
            for line in skipped:
                print(f"{mode} {corner}: {line}")
            for check in ("setup", "hold"):
                if check in worst:
                    difference, port, flat_slack, top_slack = worst[check]
                    print(f"{mode} {corner} {check}: worst difference {difference:+.1f} ps at {port} "
                          f"({top_slack:.1f} ps at the top, {flat_slack:.1f} ps flat)")
            for fault in faults[:20]:
                print(f"FAIL {mode} {corner}: {fault}")
            if len(faults) > 20:
                print(f"FAIL {mode} {corner}: and {len(faults) - 20} more")
            if not faults:
                print(f"{mode} {corner}: PASS {len(compared)} ports within +{OPTIMISM_PS:.0f} ps and "
                      f"-({PESSIMISM_PS:.0f} ps + reference spread) of the flat timing")
            found[(mode, corner)] = faults
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="folder of the hand-off views")
    parser.add_argument("--timer", required=True, help="command that runs a layout or timer script")
    parser.add_argument("--work", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--reset-bound", nargs="*", default=[], metavar="PORT",
                        help="ports left out of the comparison whose bound must hold at the top too")
    parser.add_argument("--self-test", action="store_true",
                        help="change one arc of the slow view at a time and expect the check to fail on each")
    args = parser.parse_args()

    handoff = Path(args.handoff).resolve()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    views = {corner: handoff / f"dsc_engine_{corner}.lib" for corner in ("slow", "fast")}

    faults = build_harness(args, handoff, work, views["slow"])
    for fault in faults:
        print(f"FAIL harness: {fault}")
    if faults:
        print("harness_check: FAIL")
        return 1

    if args.self_test:
        caught = []
        # A bounded port's arc made 1,000 ps late must miss its bound at the top
        tests = SELF_TESTS + [(f"late_{port}", port, "setup_rising", 1000.0) for port in args.reset_bound]
        for name, pin, timing_type, change in tests:
            changed = work / f"dsc_engine_slow_{name}.lib"
            change_arc(views["slow"], changed, pin, timing_type, change)
            print(f"self-test: {changed.name} has the {timing_type} arc of {pin} changed by {change:+.0f} ps")
            found = time_harness(args, handoff, work, dict(views, slow=changed), ["func"])
            caught.append(any(fault.startswith(f"{pin}:") for fault in found[("func", "slow")]))
        print("self-test: PASS the check failed on each changed arc" if all(caught)
              else "self-test: FAIL the check passed a changed arc")
        return 0 if all(caught) else 1

    found = time_harness(args, handoff, work, views, args.modes)
    failed = any(found.values())
    print("harness_check: FAIL" if failed else "harness_check: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
