#!/usr/bin/env python3
"""Hand-off constraints read alone"""

import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

# Commands that a delivered SDC may use: SDC's own, its object queries, and the Tcl that SDC allows
SDC_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "create_clock", "create_generated_clock",
    "current_design", "get_cells", "get_clocks", "get_lib_cells", "get_lib_pins", "get_nets", "get_pins",
    "get_ports", "set_case_analysis", "set_clock_groups", "set_clock_latency", "set_clock_transition",
    "set_clock_uncertainty", "set_disable_timing", "set_driving_cell", "set_false_path", "set_input_delay",
    "set_input_transition", "set_load", "set_max_capacitance", "set_max_delay", "set_max_fanout",
    "set_max_transition", "set_min_delay", "set_multicycle_path", "set_output_delay", "set_propagated_clock",
    "set_timing_derate", "set_units",
    "expr", "list", "set",
}

# Warnings that the timer session may give, each with the text that it must hold and its reason.
# Any other fails the check.
EXPLAINED_WARNINGS = {
    "LPN-0068": ("No LEF has been read", "the session reads no LEF, since it only times the netlist on its SPEF"),
    "STA-0198": ("TAPCELL_ASAP7_75t_R is neither", "tap cells are physical only and have no timing view"),
}

# Exceptions that may name a port, each with its reason: npu_rst_n clears the reset synchronizer
# asynchronously and only its arrival is bounded
EXCEPTION_PORTS = {"npu_rst_n"}

# Untimed endpoints that check_setup may list: htrans[0] is read by no register, because an
# AHB-Lite slave tells a transfer from idle by htrans[1]
UNREAD_INPUTS = {"htrans[0]"}

# Clock of each port, from the port table of the specification
HCLK_PORTS = re.compile(r"h\w+(\[\d+\])?|scan_in\[7\]")

REFERENCE_TOLERANCE_PS = 2.0

DELAY = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\]( -min| -max)?"
                   r"( -add_delay)?(?: -reference_pin \[get_pins \{(.+?)\}\])? \[get_ports \{(\S+)\}\]$")
CLOCK = re.compile(r"^create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]")
UNCERTAINTY = re.compile(r"^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$")
DRIVER = re.compile(r"^set_driving_cell -lib_cell (\S+) .*\[get_ports \{(\S+)\}\]$")
LOAD = re.compile(r"^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$")
EXCEPTION = re.compile(r"^set_(false_path|max_delay|min_delay|multicycle_path)\b")
PORT = re.compile(r"^port (\S+) (input|output) setup (\S+) hold (\S+)$")
SINK = re.compile(r"^sink (\S+) (\S+) (-?[\d.]+) (-?[\d.]+)$")
END = re.compile(r"^end ports (\d+) sinks (\d+)$")
WARNING = re.compile(r"\[WARNING ([A-Z]+-\d+)\]")


def tcl_commands(text):
    """Command names of a Tcl file, nested ones included, with the line of each."""
    found = []

    def line_of(index):
        return text.count("\n", 0, index) + 1

    def script(index, closing):
        # Read commands until the closing bracket of a nested script, or the end of the text
        while index < len(text):
            while index < len(text) and text[index] in " \t\n;":
                index += 1
            if index >= len(text) or text[index] == closing:
                return index
            if text[index] == "#":
                index = text.find("\n", index)
                index = len(text) if index < 0 else index
                continue
            word = re.match(r"[^\s;\]]+", text[index:]).group(0)
            found.append((line_of(index), word, text[index:].split("\n", 1)[0].strip()))
            index = command_rest(index + len(word), closing)
        return index

    def command_rest(index, closing):
        # Skip the words of one command, reading nested commands outside braces
        depth = 0
        while index < len(text):
            char = text[index]
            if char == "\\":
                index += 2
                continue
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            elif depth == 0 and char == "[":
                index = script(index + 1, "]") + 1
                continue
            elif depth == 0 and (char in "\n;" or char == closing):
                return index
            index += 1
        return index

    script(0, None)
    return found


def static_check(path):
    """Faults of the file as text: commands outside SDC, and paths or variables of one machine."""
    faults = []
    text = Path(path).read_text()
    for number, command, line in tcl_commands(text):
        if command not in SDC_COMMANDS:
            faults.append(f"{path}:{number}: command {command!r} is not SDC: {line}")
    for number, line in enumerate(text.split("\n"), start=1):
        if line.lstrip().startswith("#"):
            continue
        if re.search(r"(^|[\s{\"])/[A-Za-z]", line) or "::env" in line or "::clock_tree_built" in line:
            faults.append(f"{path}:{number}: names a path or variable of the build machine: {line.strip()}")
    return faults


def budgets(limits, mode):
    """Binding input and output budgets (low, high in ns) of each port pattern, in the limits' order."""
    clocks = {}
    for entry in limits["timing"]["clock"]:
        if mode in entry.get("modes", [mode]):
            for name in entry["name"]:
                clocks[name] = entry["period_ns"]
    entries = [entry for entry in limits["timing"]["port"] if mode in entry.get("modes", [mode])]
    return clocks, entries


def bound(entries, port, direction, period_ns):
    for entry in entries:
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in entry["name"]):
            continue
        if f"{direction}_ns" in entry:
            return tuple(entry[f"{direction}_ns"])
        if f"{direction}_pct" in entry:
            return tuple(value * period_ns / 100.0 for value in entry[f"{direction}_pct"])
    return None


def run_timer(timer, sdc, corner, netlist, spef, out, crpr=True):
    environment = dict(os.environ, BLOCK_CORNER=corner, BLOCK_OUT=str(out), BLOCK_NETLIST=str(netlist),
                       BLOCK_SPEF=str(spef), BLOCK_SDC=str(sdc), BLOCK_CRPR="1" if crpr else "0")
    script = Path(__file__).resolve().parent / "block_timing.tcl"
    with open(f"{out}.log", "w") as log:
        result = subprocess.run(shlex.split(timer) + [str(script)], env=environment, stdout=log,
                                stderr=subprocess.STDOUT)
    return result.returncode, Path(f"{out}.log").read_text()


def read_record(path):
    ports, sinks, ended = {}, {}, False
    for number, line in enumerate(Path(path).read_text().split("\n"), start=1):
        if not line or line.startswith("corner "):
            continue
        if match := PORT.match(line):
            ports[match.group(1)] = (match.group(2), match.group(3), match.group(4))
        elif match := SINK.match(line):
            early, late = float(match.group(3)), float(match.group(4))
            sinks.setdefault(match.group(1), {})[match.group(2)] = (early, late)
        elif match := END.match(line):
            ended = (int(match.group(1)), int(match.group(2))) == (len(ports), sum(map(len, sinks.values())))
            if not ended:
                raise ValueError(f"{path}:{number}: counts differ from the lines above")
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line!r}")
    if not ended:
        raise ValueError(f"{path}: cut short, no end line")
    return ports, sinks


def session_check(mode, corner, log, returncode, work, limits):
    """Faults of one timer session: errors, unexplained warnings, untimed parts and port budgets."""
    faults, notes = [], []
    if returncode != 0:
        faults.append(f"timer exited with {returncode}")
    seen = set()
    for line in log.split("\n"):
        if "[ERROR" in line or line.startswith("Error"):
            faults.append(f"timer error: {line.strip()}")
        if match := WARNING.search(line):
            code = match.group(1)
            if code not in EXPLAINED_WARNINGS or EXPLAINED_WARNINGS[code][0] not in line:
                faults.append(f"unexplained warning: {line.strip()}")
            else:
                seen.add(code)
    if "block_timing: constraints read" not in log:
        faults.append("the constraints were not read to the end")
        return faults, notes
    for code in sorted(seen):
        notes.append(f"warning {code}: {EXPLAINED_WARNINGS[code][1]}")

    # Untimed endpoints and ports
    report = Path(f"{work}.check_setup.rpt").read_text().strip()
    header = ""
    for line in report.split("\n") if report else []:
        if line.startswith("Warning:"):
            header = line
            continue
        item = line.strip()
        if "unconstrained endpoint" in header and item in UNREAD_INPUTS:
            notes.append(f"untimed endpoint {item}: unread by design")
            continue
        faults.append(f"check_setup: {header} {item}")

    # Clocks as the timer holds them, against the specification's periods and uncertainties
    text = [re.sub(r"\s+", " ", line).strip()
            for line in Path(f"{work}.sdc").read_text().replace("\\\n", " ").split("\n")]
    clocks_ns, entries = budgets(limits, mode)
    clocks = {match.group(1): (float(match.group(2)), match.group(3)) for line in text if (match := CLOCK.match(line))}
    if set(clocks) != set(clocks_ns):
        faults.append(f"clocks {sorted(clocks)} differ from the specification's {sorted(clocks_ns)}")
        return faults, notes
    scale = clocks["npu_clk"][0] / clocks_ns["npu_clk"]
    if not any(abs(scale - unit) < 1e-6 for unit in (1.0, 1000.0)):
        faults.append(f"npu_clk period {clocks['npu_clk'][0]} matches the specification in neither ns nor ps")
        return faults, notes
    for clock, (period, _) in clocks.items():
        if abs(period / scale - clocks_ns[clock]) > 1e-9:
            faults.append(f"{clock}: period {period / scale} ns, not the specification's {clocks_ns[clock]} ns")
    uncertainties = {(match.group(3), match.group(1)): float(match.group(2)) / scale
                     for line in text if (match := UNCERTAINTY.match(line))}
    for entry in limits["timing"]["clock"]:
        if mode not in entry.get("modes", [mode]):
            continue
        for clock in entry["name"]:
            for check, least in zip(("hold", "setup"), entry["uncertainty_ns"]):
                held = uncertainties.get((clock, check))
                if held is None or held < least - 1e-9:
                    faults.append(f"{clock}: {check} uncertainty {held} ns, under the specification's {least} ns")

    # Port delays, drivers, loads and the exceptions that name a port
    delays, drivers, loads = {}, {}, {}
    for line in text:
        if line.startswith(("set_input_delay", "set_output_delay")):
            match = DELAY.match(line)
            if not match:
                faults.append(f"unparsed delay: {line}")
                continue
            direction, value, clock, edge, _, reference, port = match.groups()
            for side in ([edge.strip()[1:]] if edge else ["min", "max"]):
                if side in delays.get((port, direction), {}):
                    faults.append(f"{port}: more than one {side} {direction} delay")
                delays.setdefault((port, direction), {})[side] = (float(value) / scale, clock, reference)
        elif match := DRIVER.match(line):
            drivers[match.group(2)] = match.group(1)
        elif match := LOAD.match(line):
            loads[match.group(2)] = float(match.group(1))
        elif EXCEPTION.match(line):
            for port in re.findall(r"get_ports \{([^}]+)\}", line):
                for name in port.split():
                    if name not in EXCEPTION_PORTS:
                        faults.append(f"{name}: an exception names the port: {line}")

    ports, sinks = read_record(f"{work}.txt")
    default = next((entry for entry in limits["timing"]["port"] if entry["name"] == ["*"] and "driver" in entry), None)
    if default is None:
        faults.append("the specification gives no driver and load for the ports")
        return faults, notes
    clock_ports = {port for _, port in clocks.values()}
    for port, (direction, _, _) in sorted(ports.items()) + [(port, ("input", 0, 0)) for port in sorted(clock_ports)]:
        if direction == "input" and drivers.get(port) != default["driver"]:
            faults.append(f"{port}: driven by {drivers.get(port)}, not the specification's {default['driver']}")
        if direction == "output" and abs(loads.get(port, -1.0) - default["load_ff"]) > 1e-9:
            faults.append(f"{port}: load {loads.get(port)} fF, not the specification's {default['load_ff']} fF")
    middles = {clock: {pin: sum(times) / 2 for pin, times in pins.items()} for clock, pins in sinks.items()}
    means = {clock: sum(pins.values()) / len(pins) for clock, pins in middles.items()}
    worst_gap = 0.0
    for port, (direction, _, _) in sorted(ports.items()):
        expected = "hclk" if HCLK_PORTS.fullmatch(port) else "npu_clk"
        held = delays.get((port, direction), {})
        if set(held) != {"min", "max"}:
            faults.append(f"{port}: {direction} delay has {sorted(held) or 'no'} sides, not min and max")
            continue
        for side, (value, clock, reference) in held.items():
            if clock != expected:
                faults.append(f"{port}: {side} {direction} delay on {clock}, not {expected}")
                continue
            if reference is None:
                faults.append(f"{port}: {side} {direction} delay counts from the clock's source edge, not the registers")
                continue
            if reference not in sinks.get(clock, {}):
                faults.append(f"{port}: reference pin {reference} is no register clock pin of {clock}")
                continue
            gap = abs(middles[clock][reference] - means[clock]) / scale
            worst_gap = max(worst_gap, gap)
            if gap > REFERENCE_TOLERANCE_PS / 1000.0:
                faults.append(f"{port}: reference pin {reference} lies {gap * 1000:.1f} ps from the mean "
                              f"arrival of {clock}, over {REFERENCE_TOLERANCE_PS} ps")
        limit = bound(entries, port, direction, clocks_ns[expected])
        if limit is None:
            notes.append(f"{port}: no {direction} budget in the specification in {mode} mode")
            continue
        low, high = limit
        if held["min"][0] > low + 1e-9:
            faults.append(f"{port}: min {direction} delay {held['min'][0]:.4f} ns over the specification's {low} ns")
        if held["max"][0] < high - 1e-9:
            faults.append(f"{port}: max {direction} delay {held['max'][0]:.4f} ns under the specification's {high} ns")
    notes.append(f"{len(ports)} ports, reference pins within {worst_gap * 1000:.2f} ps of the mean arrival "
                 f"({', '.join(f'{clock} {mean / scale * 1000:.1f} ps' for clock, mean in sorted(means.items()))})")
    return faults, notes


def check_file(sdc, args, limits, work):
    """Faults of one delivered SDC file, printed as they are found."""
    match = re.search(r"_([a-z]+)\.sdc$", str(sdc))
    mode = match.group(1) if match else None
    print(f"== {sdc} ({mode} mode)")
    if mode not in ("func", "shift"):
        print("FAIL the file names no mode")
        return ["the file names no mode"]
    faults = static_check(sdc)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"FAIL {sdc}: not read further, since it does not stand alone")
        return faults
    print("static: only SDC commands, and no path or variable of this machine")
    found = []
    for corner in ("slow", "fast"):
        out = work / f"{mode}_{corner}"
        print(f"{corner}: reading {sdc} alone on {args.netlist} and {args.spef}")
        returncode, log = run_timer(args.timer, sdc, corner, args.netlist, args.spef, out)
        try:
            faults, notes = session_check(mode, corner, log, returncode, out, limits)
        except (OSError, ValueError, KeyError) as error:
            faults, notes = [f"{type(error).__name__}: {error}"], []
        for note in notes:
            print(f"{corner}: {note}")
        for fault in faults[:40]:
            print(f"FAIL {corner}: {fault}")
        if len(faults) > 40:
            print(f"FAIL {corner}: and {len(faults) - 40} more")
        if not faults:
            print(f"{corner}: PASS every port keeps the specification's budget in {mode} mode")
        found += faults
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", nargs="+", help="delivered SDC files, named dsc_engine_MODE.sdc")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--limits", default="signoff/dsc_engine.limits.toml")
    parser.add_argument("--timer", required=True, help="command that runs a timer script")
    parser.add_argument("--work", required=True)
    parser.add_argument("--self-test", metavar="SOURCE_SDC",
                        help="expect the check to fail on this file, which does not stand alone, and on a copy "
                             "of the delivered function-mode file with one budget lowered")
    args = parser.parse_args()

    limits = tomllib.loads(Path(args.limits).read_text())
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    if args.self_test:
        delivered = next((Path(sdc) for sdc in args.sdc if str(sdc).endswith("_func.sdc")), None)
        if delivered is None:
            print("self-test: FAIL no delivered function-mode file given")
            return 1
        source_faults = check_file(Path(args.self_test), args, limits, work / "source")
        lowered = work / "lowered" / "dsc_engine_func.sdc"
        lowered.parent.mkdir(parents=True, exist_ok=True)
        text = delivered.read_text()
        if "-max 400 $act_inputs" not in text:
            print(f"self-test: FAIL {delivered} has no activation input budget to lower")
            return 1
        lowered.write_text(text.replace("-max 400 $act_inputs", "-max 390 $act_inputs"))
        print(f"self-test: {lowered} has the activation input budget lowered from 400 to 390 ps")
        lowered_faults = check_file(lowered, args, limits, work / "lowered")
        caught = bool(source_faults) and any(fault.startswith("act_") and "under the specification" in fault
                                             for fault in lowered_faults)
        print("self-test: PASS the check failed on both files" if caught
              else "self-test: FAIL the check passed a file that it must refuse")
        return 0 if caught else 1

    failed = False
    for sdc in args.sdc:
        if check_file(Path(sdc), args, limits, work):
            failed = True
    print("handoff_sdc: FAIL" if failed else "handoff_sdc: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
