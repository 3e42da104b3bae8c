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

# Largest difference between a port's slack at the top and in the block's flat timing, in ps. The
# views are written from the same layout and parasitics, and the top applies the same 5% derates to
# their arcs. At the top the clock reaches the block's pin through the top's own driver and 26 um of
# wire, about 6 ps later at the slow corner than the driver that the flat timing puts at the pin,
# and each port has up to 26 um of wire of its own, about 3 ps. With 3 ps for the view's tables,
# the top may read at most 12 ps more slack than the flat timing. It reads less where the flat
# timing credits the clock path that a port's register shares with the reference pin, which the
# top cannot see (up to 5% of the shared tree at each end), and in shift mode, where the views of
# function mode keep the arcs of the clock gates that shift holds open. That pessimism is bounded
# at 60 ps, so that a broken arc still shows.
OPTIMISM_PS = 12.0
PESSIMISM_PS = 60.0

# npu_rst_n is bounded by set_max_delay -ignore_clock_latency from the port. The flat timing
# counts the reference pin's latency into its arrival, and the view folds the clock tree into its
# recovery arc, so the two slacks are not comparable. Both are printed.
NOT_COMPARED = {"npu_rst_n"}

SELF_TEST_PIN = "hrdata[0]"


def run(timer, script, environment, log):
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(timer) + [str(SCRIPTS / script)], env=dict(os.environ, **environment),
                                stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode, Path(log).read_text()


def logical_lines(text):
    return text.replace("\\\n", " ").split("\n")


def harness_sdc(flat_sdc, sinks, scale):
    """Top constraints in plain numbers: each reference pin's arrival at this corner is added to the
    delay that counts from it, early or late as the timer takes it for that check."""
    lines = ["# Harness constraints, written by scripts/harness_check.py from the block's flat timing"]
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
    return "\n".join(lines) + "\n"


def compare(flat_ports, top_ports):
    """Faults, the worst differences of each check, and the ports left out."""
    faults, worst, skipped = [], {}, []
    for port, (direction, setup, hold) in sorted(flat_ports.items()):
        if port not in top_ports:
            faults.append(f"{port}: no port of the harness")
            continue
        if port in NOT_COMPARED:
            skipped.append(f"{port}: not compared, setup {float(top_ports[port][1]):.1f} ps at the top and "
                           f"{float(setup):.1f} ps flat")
            continue
        for check, flat, top in (("setup", setup, top_ports[port][1]), ("hold", hold, top_ports[port][2])):
            flat_open, top_open = abs(float(flat)) > 1e20, abs(float(top)) > 1e20
            if flat_open or top_open:
                if flat_open != top_open:
                    faults.append(f"{port}: {check} is timed {'at the top only' if flat_open else 'in the block only'}")
                continue
            difference = float(top) - float(flat)
            if check not in worst or abs(difference) > abs(worst[check][0]):
                worst[check] = (difference, port, float(flat), float(top))
            if difference > OPTIMISM_PS or difference < -PESSIMISM_PS:
                faults.append(f"{port}: {check} slack {float(top):.1f} ps at the top against {float(flat):.1f} ps "
                              f"flat, {difference:+.1f} ps")
    for port in sorted(set(top_ports) - set(flat_ports)):
        faults.append(f"{port}: no port of the block")
    return faults, worst, skipped


def change_arc(source, target, pin, added_ps):
    """Copy a timing view with every value of the first delay table of one pin raised."""
    text = Path(source).read_text()
    start = text.index(f'pin("{pin}")')
    table = text.index("values(", start)
    end = text.index(");", table)
    raised = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + added_ps:g}", text[table + 7:end])
    Path(target).write_text(text[:table + 7] + raised + text[end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="folder of the hand-off views")
    parser.add_argument("--timer", required=True, help="command that runs a layout or timer script")
    parser.add_argument("--work", required=True)
    parser.add_argument("--slow-lib", help="slow timing view to use in place of the delivered one")
    parser.add_argument("--fast-lib", help="fast timing view to use in place of the delivered one")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--self-test", action="store_true",
                        help="raise one arc of the slow view by 100 ps and expect the check to fail on it")
    args = parser.parse_args()

    handoff = Path(args.handoff).resolve()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    views = {"slow": Path(args.slow_lib or handoff / "dsc_engine_slow.lib").resolve(),
             "fast": Path(args.fast_lib or handoff / "dsc_engine_fast.lib").resolve()}
    if args.self_test:
        changed = work / "dsc_engine_slow_changed.lib"
        change_arc(views["slow"], changed, SELF_TEST_PIN, 100.0)
        print(f"self-test: {changed} has the first delay table of {SELF_TEST_PIN} raised by 100 ps")
        views["slow"] = changed
        args.modes = ["func"]
    failed = False
    caught = False

    # Build and route the harness from the abstract
    print("harness: writing the top netlist from the abstract")
    if subprocess.run([sys.executable, str(SCRIPTS / "harness_netlist.py"), str(handoff / "dsc_engine.lef"),
                       "--out", str(work / "dsc_harness.v")]).returncode:
        print("harness_check: FAIL")
        return 1
    print("harness: placing the block, joining its supplies and routing every port")
    returncode, log = run(args.timer, "harness_layout.tcl",
                          {"HANDOFF_DIR": str(handoff), "HARNESS_DIR": str(work), "HARNESS_SLOW_LIB": str(views["slow"])},
                          work / "layout.log")
    for line in log.split("\n"):
        if line.startswith("harness: ") or "DRT-0199" in line or "[ERROR" in line or line.startswith("Error"):
            print(f"  {line}")
    if returncode or "harness: layout checks passed" not in log:
        print("FAIL the harness did not route cleanly")
        print("harness_check: FAIL")
        return 1

    # Time each mode at both corners, flat and at the top
    for mode in args.modes:
        sdc = handoff / f"dsc_engine_{mode}.sdc"
        for corner in ("slow", "fast"):
            flat = work / f"flat_{mode}_{corner}"
            returncode, log = sdc_check.run_timer(args.timer, sdc, corner, handoff / "dsc_engine.v",
                                                  handoff / "dsc_engine.spef", flat)
            if returncode or "block_timing: constraints read" not in log:
                print(f"FAIL {mode} {corner}: the flat timing did not run, see {flat}.log")
                failed = True
                continue
            flat_ports, sinks = sdc_check.read_record(f"{flat}.txt")
            scale = 1000.0
            top = work / f"top_{mode}_{corner}"
            Path(f"{top}.sdc").write_text(harness_sdc(f"{flat}.sdc", sinks, scale))
            returncode, log = run(args.timer, "harness_timing.tcl",
                                  {"HARNESS_CORNER": corner, "HARNESS_OUT": str(top), "HARNESS_LIB": str(views[corner]),
                                   "HARNESS_DB": str(work / "harness.odb"), "HARNESS_SPEF": str(work / "harness.spef"),
                                   "HARNESS_SDC": f"{top}.sdc"}, f"{top}.log")
            if returncode or "harness_timing: constraints read" not in log:
                print(f"FAIL {mode} {corner}: the harness timing did not run, see {top}.log")
                failed = True
                continue
            top_ports, _ = sdc_check.read_record(f"{top}.txt")
            faults, worst, skipped = compare(flat_ports, top_ports)
            for line in skipped:
                print(f"{mode} {corner}: {line}")
            for check in ("setup", "hold"):
                if check in worst:
                    difference, port, flat_slack, top_slack = worst[check]
                    print(f"{mode} {corner} {check}: worst difference {difference:+.1f} ps at {port} "
                          f"({top_slack:.1f} ps at the top, {flat_slack:.1f} ps flat)")
            caught |= any(fault.startswith(f"{SELF_TEST_PIN}:") for fault in faults)
            for fault in faults[:20]:
                print(f"FAIL {mode} {corner}: {fault}")
            if len(faults) > 20:
                print(f"FAIL {mode} {corner}: and {len(faults) - 20} more")
            if faults:
                failed = True
            else:
                print(f"{mode} {corner}: PASS {len(flat_ports) - len(skipped)} ports within +{OPTIMISM_PS} and "
                      f"-{PESSIMISM_PS} ps of the flat timing")
    if args.self_test:
        print(f"self-test: PASS the check failed on {SELF_TEST_PIN}" if caught
              else f"self-test: FAIL the check did not fail on {SELF_TEST_PIN}")
        return 0 if caught else 1
    print("harness_check: FAIL" if failed else "harness_check: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
