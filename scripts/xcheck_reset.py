#!/usr/bin/env python3
# Four-state reset check of the control outputs

import argparse
import json
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "tests" / "xcheck" / "xcheck_reset_tb.sv"
SIMULATE = ROOT / "tools" / "sim_run.sh"
OUTPUTS = ["act_tready", "res_tvalid", "res_tlast", "hreadyout", "hresp"]

# Values from the interface description: streams stay low in reset and while idle, and the AHB
# slave answers an idle bus with a zero-wait OKAY. res_tlast is only reported.
EXPECTED = {
    "reset": {"act_tready": "0", "res_tvalid": "0"},
    "after": {"act_tready": "0", "res_tvalid": "0", "hreadyout": "1", "hresp": "0"},
}


def run(label, sources, mode, work, macro_dir, skip_reset, timeout):
    """Simulate one view of the design; return (failures, outputs seen unknown)."""
    work.mkdir(parents=True, exist_ok=True)
    files = cell_models.model_list(work, work.parent / "cache", macro_dir)
    files += [str(Path(s).resolve()) for s in sources] + [str(HARNESS)]
    file_list = work / "files.f"
    file_list.write_text("\n".join(files) + "\n")
    command = [str(SIMULATE), mode, "xcheck_reset_tb", str(file_list)]
    if skip_reset:
        command.append("+skip_reset")
    log_path = work / "sim.log"
    print(f"xcheck: {label}: simulating from X{' without reset' if skip_reset else ''}, log {log_path}",
          flush=True)
    start = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT, timeout=timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        return [f"{label}: simulation passed its time limit of {timeout} s"], None
    elapsed = time.time() - start
    lines = log_path.read_text(errors="replace").splitlines()
    if "XCHECK DONE" not in lines:
        print("\n".join(lines[-15:]))
        return [f"{label}: simulator exited with {code} before the end"], None

    # Errors and failed assertions end the run with a non-zero code
    failures = []
    if code != 0:
        errors = [line for line in lines if "error" in line.lower()]
        for line in errors[:10]:
            print(f"xcheck: {label}: {line.strip()}")
        failures.append(f"{label}: simulator exited with {code} ({len(errors)} error lines in the log)")

    # Read the sampled values
    values = {}
    for line in lines:
        words = line.split()
        if len(words) == 6 and words[0] == "XCHECK" and words[4] == "unknown_samples":
            values[(words[1], words[2])] = (words[3].lower(), int(words[5]))
    unknown_outputs = set()
    for phase in ("reset", "after"):
        for name in OUTPUTS:
            if (phase, name) not in values:
                failures.append(f"{label}: no {phase} sample of {name} in the log")
                unknown_outputs = None
                continue
            value, unknown = values[(phase, name)]
            phrase = {"reset": "in reset", "after": "after reset"}[phase]
            if skip_reset:
                phrase = {"reset": "before release", "after": "after release"}[phase]
            want = EXPECTED[phase].get(name)
            verdict = "ok"
            if unknown or value in ("x", "z"):
                verdict = f"UNKNOWN in {unknown} samples"
                if unknown_outputs is not None:
                    unknown_outputs.add(name)
                failures.append(f"{label}: {name} unknown in {unknown} samples {phrase}")
            elif want is not None and value != want:
                verdict = f"expected {want}"
                failures.append(f"{label}: {name} is {value} {phrase}, expected {want}")
            print(f"xcheck: {label}: {phrase:14} {name:10} = {value}  {verdict}", flush=True)
    print(f"xcheck: {label}: simulation took {elapsed:.1f} s", flush=True)
    return failures, unknown_outputs


def main():
    parser = argparse.ArgumentParser(description="Start the design from X, apply both resets and check "
                                                 "that the control outputs are known.")
    parser.add_argument("--rtl", action="store_true", help="check the RTL that the design description lists")
    parser.add_argument("--design", default=str(ROOT / "design.json"),
                        help="design description that lists the RTL files")
    parser.add_argument("--netlist", action="append", default=[], help="check a gate-level netlist")
    parser.add_argument("--macros", default=None,
                        help="folder with the SRAM models (default: the macros are black boxes)")
    parser.add_argument("--skip-reset", action="store_true",
                        help="hold both resets inactive, which must fail")
    parser.add_argument("--self-test", action="store_true",
                        help="run without reset and pass only if every simulation ran and saw unknown outputs")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "xcheck"))
    parser.add_argument("--timeout", type=int, default=1800, help="time limit per simulation in seconds")
    args = parser.parse_args()
    if not args.rtl and not args.netlist:
        parser.error("give --rtl, --netlist or both")

    started = time.time()
    work = Path(args.work).resolve()
    failures = []
    views = []
    skip_reset = args.skip_reset or args.self_test
    suffix = "_noreset" if skip_reset else ""

    # RTL
    if args.rtl:
        design = json.loads(Path(args.design).read_text())
        sources = [ROOT / f for f in design["files"]]
        missing = [str(s) for s in sources if not s.exists()]
        if missing:
            failures.append(f"rtl: missing {', '.join(missing)}")
        else:
            found, unknown = run("rtl", sources, "rtl", work / f"rtl{suffix}", args.macros, skip_reset,
                                 args.timeout)
            failures += found
            views.append(("rtl", unknown))

    # Netlists
    for netlist in args.netlist:
        label = Path(netlist).name
        if not Path(netlist).exists():
            failures.append(f"{label}: missing {netlist}")
            continue
        found, unknown = run(label, [netlist], "gate", work / f"{Path(netlist).stem}{suffix}", args.macros,
                             skip_reset, args.timeout)
        failures += found
        views.append((label, unknown))

    print(f"xcheck: run time {time.time() - started:.0f} s", flush=True)

    # Without reset every view must run to the end and show unknown outputs
    if args.self_test:
        missed = [label for label, unknown in views if not unknown]
        if views and not missed and len(views) == args.rtl + len(args.netlist):
            for label, unknown in views:
                print(f"xcheck: PASS self-test, {label} without reset leaves "
                      f"{', '.join(sorted(unknown))} unknown")
            return 0
        print(f"xcheck: FAIL self-test, no unknown output seen (or no run) for "
              f"{', '.join(missed) or 'a view'}")
        return 1
    if failures:
        for failure in failures:
            print(f"xcheck: FAIL {failure}")
        print(f"xcheck: FAIL {len(failures)} problems")
        return 1
    print("xcheck: PASS every control output known and at its idle value after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
