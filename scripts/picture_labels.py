#!/usr/bin/env python3
"""SRAM labels on a layout picture"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Short name of each SRAM by its instance path
LABELS = [
    (r"u_act_input\.u_row_sram(\d)\.", "ROW {}"),
    (r"u_bank_arbiter\.u_bank(\d)\.", "B{}"),
    (r"u_ctrl\.u_param_sram\.", "PARAM"),
    (r"u_pw\.u_weight_sram\.", "WEIGHTS"),
]

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text,
                                              re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_macros(def_path, sizes):
    units = None
    macros = []
    with open(def_path) as handle:
        for line in handle:
            if units is None and (match := re.match(r"UNITS DISTANCE MICRONS (\d+)", line)):
                units = float(match.group(1))
            match = COMPONENT.match(line)
            if match and match.group(2) in sizes:
                name, master, x, y, orient = match.groups()
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                macros.append((name, int(x) / units, int(y) / units, width, height))
    return macros


def label_of(name):
    for pattern, text in LABELS:
        if match := re.match(pattern, name):
            return text.format(*match.groups())
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--png", required=True, help="picture drawn over the area in --area")
    parser.add_argument("--area", required=True, help="file with the picture's x0 y0 x1 y1 in um")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF of the SRAMs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    x0, y0, x1, y1 = (float(value) for value in open(args.area).read().split())
    macros = read_macros(args.def_path, macro_sizes(args.lef))
    if not macros:
        print(f"picture_labels: FAIL no SRAM found in {args.def_path}")
        return 1

    # Lay the picture under a layout that holds only the labels, drawn as polygons
    view = lay.LayoutView()
    index = view.create_layout(True)
    layout = view.cellview(index).layout()
    top = layout.create_cell("labels")
    view.cellview(index).cell = top
    image = lay.Image(args.png)
    image.trans = db.DCplxTrans((x1 - x0) / image.width(), 0, False, db.DVector(x0, y0))
    view.insert_image(image)

    # Write each label along the SRAM's long side, as large as its short side allows
    layer = layout.layer(db.LayerInfo(1, 0))
    generator = db.TextGenerator.default_generator()
    for name, x, y, width, height in macros:
        text = label_of(name)
        if text is None:
            print(f"picture_labels: FAIL no label for SRAM {name}")
            return 1
        size = min(8.0, 0.95 * min(width, height))
        region = generator.text(text, layout.dbu, size)
        box = region.bbox()
        region.move(-box.center().x, -box.center().y)
        rotation = db.Trans.R90 if height > width else db.Trans.R0
        centre = db.Vector(round((x + width / 2) / layout.dbu), round((y + height / 2) / layout.dbu))
        top.shapes(layer).insert(region.transformed(db.Trans(rotation, centre)))
        print(f"picture_labels: {text} on {name}")

    properties = lay.LayerPropertiesNode()
    properties.source = "1/0@1"
    properties.frame_color = 0x000000
    properties.fill_color = 0x000000
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    view.save_image(args.out, image.width(), image.height())
    print(f"picture_labels: wrote {args.out} with {len(macros)} labels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
