#!/usr/bin/env python3
"""Design description of a patched copy of the RTL"""
import argparse
import filecmp
import json
import shutil
import sys
from pathlib import Path


def sync(staging, root):
    """Copy the files that differ from the staging folder into the copy, and drop the others"""
    changed = 0
    root.mkdir(parents=True, exist_ok=True)
    wanted = {path.relative_to(staging) for path in staging.rglob("*") if path.is_file()}
    for name in sorted(wanted):
        target = root / name
        if target.is_file() and filecmp.cmp(staging / name, target, shallow=False):
            continue
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(staging / name, target)
        changed += 1
    for path in sorted(root.rglob("*")):
        if path.is_file() and path.relative_to(root) not in wanted:
            path.unlink()
            changed += 1
    shutil.rmtree(staging)
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--staging", required=True, help="folder where the copy was patched")
    parser.add_argument("--root", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--out", required=True, help="design description to write, with paths from the project's root")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                        help="period and target of a clock, for a speed grade")
    parser.add_argument("--sdc", action="append", default=[], help="constraints of the flow, in reading order")
    args = parser.parse_args()

    # Bring the copy up to date, leaving files of the same content alone for runs that read them
    root = Path(args.root)
    changed = sync(Path(args.staging), root)
    design = json.loads((root / "design.json").read_text())

    # Point the RTL at the copy, and keep the bench and everything else where they stand
    missing = [name for name in design["files"] if not (root / name).is_file()]
    if missing:
        print(f"patched_design: not in the copy: {', '.join(missing)}")
        return 1
    design["files"] = [str(root / name) for name in design["files"]]

    # Set a speed grade's clocks and constraints
    for setting in args.clock:
        port, _, period = setting.partition("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1:
            print(f"patched_design: no clock on port {port}")
            return 1
        clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)
    if args.sdc:
        design["flow"]["sdc"] = args.sdc
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"patched_design: {args.out} lists {len(design['files'])} RTL files under {root}, {changed} files changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
