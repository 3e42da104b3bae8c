#!/usr/bin/env python3
"""Stream a DEF to GDS with the cells' layouts"""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed and routed DEF")
    parser.add_argument("--lyt", required=True, help="KLayout technology with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells and macros")
    parser.add_argument("--abstract", action="append", default=[],
                        help="macro that has no layout and stays an abstract cell")
    parser.add_argument("--out", required=True, help="GDS to write")
    args = parser.parse_args()

    for path in [args.def_file, args.lyt, *args.lef, *args.gds]:
        if not os.path.isfile(path):
            print(f"FAIL missing input {path}")
            return 1

    # Read the DEF through the platform's layer map, with every LEF given by its full path,
    # and take each cell that a layout file has from that file
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.macro_resolution_mode = 0
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    options.lefdef_config = config
    print(f"reading {args.def_file} with {len(args.lef)} LEF and {len(args.gds)} GDS files")
    layout = db.Layout()
    layout.read(args.def_file, options)

    # Check that every placed cell has a layout, but for the abstract macros
    top = layout.top_cell()
    empty = []
    used = set()
    for instance in top.each_inst():
        used.add(instance.cell.name)
    for name in sorted(used):
        cell = layout.cell(name)
        if cell.is_empty() and not cell.child_instances():
            empty.append(name)
    missing = [name for name in empty if name not in args.abstract]
    for name in empty:
        print(f"{'abstract' if name in args.abstract else 'EMPTY'} cell {name}")
    if missing:
        print(f"FAIL {len(missing)} placed cells have no layout: {' '.join(missing[:10])}")
        return 1

    layout.write(args.out)
    print(f"wrote {args.out}: top cell {top.name}, {len(used)} cell masters placed as instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
