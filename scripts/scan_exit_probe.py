#!/usr/bin/env python3
# Scan exit probe on the stitched netlist

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "tests" / "scan" / "scan_exit_tb.sv"
WRAPPER = ROOT / "tests" / "scan" / "scan_dut.sv"
SIMULATE = ROOT / "tools" / "sim_run.sh"
MACROS = 9
LINE = re.compile(r"EXIT MACRO (\S+) shift (\d+) (\d+) exit (\d+) (\d+)")
KEPT = ("u_ctrl", "u_pw")


def macro_name(path):
    """The macro's instance from the monitor's hierarchical name."""
    name = path.replace("\\", "").replace(" ", "")
    name = re.sub(r"^scan_exit_tb\.u_dut\.dut\.", "", name)
    return re.sub(r"\.u_exit_monitor$", "", name)


def run_seed(work, netlist, seed, cycles, order, timeout):
    """Simulate one seed; return {macro: (shift accesses, shift writes, exit accesses, exit writes)}."""
    work.mkdir(parents=True, exist_ok=True)
    files = cell_models.model_list(work, work.parent / "cache", ROOT / "tb" / "macros")
    files += [str(Path(netlist).resolve()), str(WRAPPER), str(HARNESS)]
    file_list = work / "files.f"
    file_list.write_text("\n".join(files) + "\n")
    command = [str(SIMULATE), "gate", "scan_exit_tb", str(file_list), f"+seed={seed}", f"+cycles={cycles}",
               f"+order={order}", "+period_ns=0.943"]
    log_path = work / "sim.log"
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        raise SystemExit(f"exit: FAIL seed {seed} passed its time limit of {timeout} s")
    log_path.write_text(result.stdout)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "EXIT DONE" not in lines:
        print("\n".join(lines[-15:]))
        raise SystemExit(f"exit: FAIL seed {seed}: simulator exited with {result.returncode}, log {log_path}")
    counts = {}
    for line in lines:
        match = LINE.search(line)
        if match:
            counts[macro_name(match.group(1))] = tuple(int(match.group(k)) for k in range(2, 6))
    if len(counts) != MACROS:
        raise SystemExit(f"exit: FAIL seed {seed}: {len(counts)} macro reports, not {MACROS}, log {log_path}")
    return counts


def probe(netlist, work, seeds, cycles, order, timeout):
    """Run every seed; return the shift failures and the table of exit writes."""
    failures = []
    table = []
    for seed in seeds:
        started = time.time()
        counts = run_seed(work / f"{order}_seed{seed}", netlist, seed, cycles, order, timeout)
        for name, (shift_access, _, exit_access, exit_write) in sorted(counts.items()):
            if shift_access:
                failures.append(f"seed {seed}: {name} had {shift_access} accesses during the shift")
            table.append((seed, name, exit_access, exit_write))
        kept = sum(c[3] for n, c in counts.items() if n.startswith(KEPT))
        print(f"exit: {order} order, seed {seed}, {time.time() - started:.0f} s, {kept} writes to the weight and parameter "
              f"SRAMs while leaving the shift", flush=True)
    return failures, table


def tied_copy(netlist, work, instance):
    """Copy the netlist with the chip enable of one macro tied high."""
    text = Path(netlist).read_text()
    escaped = "\\" + instance
    for name in (escaped, instance):
        pattern = re.escape(name) + (r"\s+\(" if name.startswith("\\") else r"\s*\(")
        start = re.search(r"(?<![\w\\$.])" + pattern, text)
        if start:
            break
    else:
        raise SystemExit(f"exit: self-test cannot find {instance} in the netlist text")
    end = text.index(";", start.end())
    body, count = re.subn(r"\.ce_in\s*\((?:[^()]|\([^()]*\))*\)", ".ce_in(1'b1)", text[start.end():end], count=1)
    if count != 1:
        raise SystemExit(f"exit: self-test cannot find pin ce_in of {instance}")
    copy = work / "selftest" / "tied_ce.v"
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text[:start.end()] + body + text[end:])
    return copy


def main():
    parser = argparse.ArgumentParser(description="Shift random data through the stitched netlist, leave the "
                                                 "shift as the interface document gives, and count the SRAM "
                                                 "accesses of each phase.")
    parser.add_argument("netlist", help="scan-stitched gate-level netlist")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "scan_exit"))
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4])
    parser.add_argument("--cycles", type=int, default=1600, help="shift cycles, more than the longest chain")
    parser.add_argument("--order", choices=["documented", "resets_first"], default="documented",
                        help="scan_en and scan_mode low before the resets, or the resets applied while "
                             "scan_en is still high")
    parser.add_argument("--timeout", type=int, default=1800, help="time limit of each simulation in seconds")
    parser.add_argument("--self-test", metavar="INSTANCE", default=None,
                        help="tie this macro's chip enable high in a copy; pass only if the shift check fails")
    args = parser.parse_args()
    work = Path(args.work).resolve()
    if not Path(args.netlist).exists():
        print(f"exit: FAIL no netlist {args.netlist}")
        return 1

    # Self-test on a copy whose macro is enabled during the shift
    if args.self_test:
        copy = tied_copy(args.netlist, work, args.self_test)
        failures, _ = probe(copy, work / "selftest", args.seeds[:1], args.cycles, args.order, args.timeout)
        if any(args.self_test in failure for failure in failures):
            print(f"exit: PASS self-test, the shift check fails with {args.self_test} enabled")
            return 0
        print(f"exit: FAIL self-test, the shift check passes with {args.self_test} enabled")
        return 1

    # Shift check, then the writes while leaving the shift
    failures, table = probe(Path(args.netlist), work, args.seeds, args.cycles, args.order, args.timeout)
    print(f"{'seed':>4}  {'macro':<36}  {'exit accesses':>13}  {'exit writes':>11}")
    for seed, name, exit_access, exit_write in table:
        print(f"{seed:>4}  {name:<36}  {exit_access:>13}  {exit_write:>11}")
    if failures:
        for failure in failures:
            print(f"exit: FAIL {failure}")
        return 1
    print(f"exit: PASS no SRAM access during the shift in {len(args.seeds)} seeds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
