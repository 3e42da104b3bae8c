#!/usr/bin/env python3
"""Design description of a patched copy of the RTL"""
import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design.json of the patched copy")
    parser.add_argument("--root", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--out", required=True, help="design description to write, with paths from the project's root")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    root = Path(args.root)

    # Point the RTL at the copy, and keep the bench and everything else where they stand
    missing = [name for name in design["files"] if not (root / name).is_file()]
    if missing:
        print(f"patched_design: not in the copy: {', '.join(missing)}")
        return 1
    design["files"] = [str(root / name) for name in design["files"]]
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"patched_design: {args.out} lists {len(design['files'])} RTL files under {root}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
