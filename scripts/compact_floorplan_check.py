#!/usr/bin/env python3
"""Floorplan, scan and spare check of the derivative's placed or routed DEF

The derivative's own targets: a square die within the slot of the locked limits, the core that
the slot gives, the starting utilization on the scan netlist with the spares, the product's pins
by edge, layer and order, the macros in the product's arrangement with their pins towards their
units, routing within M7, eight scan chains with the spares left out by name, and the spares'
ties and spread. It also reports the fill of the free rows west and east of the banks.
"""
import argparse
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spare_check  # noqa: E402
from floorplan_check import (CHAIN_SPREAD, CHAINS, HCLK_CHAIN, MACRO_FACING, Netlist, Report, box_of, covers,  # noqa: E402
                             layer_number, overlaps, pin_side, trace_chain)
from utilization import PHYSICAL_FILL, TAP, core_box, default_lefs, read_def, read_lef, utilization  # noqa: E402

EDGE_REACH = 0.1
AHB_SPAN = 50.0
CLOCK_CENTRE_SPAN = 2.0
SPARE_REASON = "spare flops for metal-only ECOs stand on no chain until an ECO stitches one in"


def slot_of(limits_path):
    """The slot's bounds from the goals of a limits file"""
    bounds = {}
    for goal in tomllib.loads(Path(limits_path).read_text()).get("goal", []):
        if goal.get("figure") in ("die_width_um", "die_height_um", "die_area_um2") and "max" in goal:
            bounds[goal["figure"]] = float(goal["max"])
    if len(bounds) != 3:
        raise ValueError(f"{limits_path} gives no bound on the die's width, height and area")
    return bounds


def pin_table(path):
    """Each edge's pins in order, with their layers, from the table of scripts/pin_order.py"""
    edges = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or line.startswith("units ") or line.startswith("die "):
            continue
        edge, name, layer = line.split("\t")[:3]
        edges.setdefault(edge, []).append((name, layer))
    if not edges:
        raise ValueError(f"{path} lists no pins")
    return edges


def script_setting(script, name):
    match = re.search(rf"^set {name}\s+([\d.]+)", script, re.M)
    if not match:
        raise ValueError(f"the floorplan script sets no {name}")
    return float(match.group(1))


def bad_copy(text, fault, pins):
    """The DEF with one fault planted: the weight SRAM mirrored, the first two west pins swapped,
    or the die a micron wider"""
    if fault == "macro":
        planted, count = re.subn(r"(- u_pw\.u_weight_sram\.u_macro \S+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )N ;",
                                 r"\1FN ;", text)
    elif fault == "pins":
        places = []
        for name, _ in pins["west"][:2]:
            match = re.search(rf"- {re.escape(name)} \+ NET .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.S)
            if not match:
                raise ValueError(f"no placed pin {name} to swap")
            places.append(match)
        first, second = sorted(places, key=lambda match: match.start(1))
        planted = (text[:first.start(1)] + f"{second.group(1)} {second.group(2)}" + text[first.end(2):second.start(1)]
                   + f"{first.group(1)} {first.group(2)}" + text[second.end(2):])
        count = 1
    else:
        planted, count = re.subn(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)",
                                 lambda m: f"DIEAREA ( 0 0 ) ( {int(m.group(1)) + 1000} {m.group(2)} )", text)
    if not count:
        raise ValueError(f"the fault '{fault}' found nothing to change")
    return planted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--swap-def", required=True, help="DEF after the scan swap, before repair")
    parser.add_argument("--limits", required=True, help="locked limits with the slot's goals")
    parser.add_argument("--pins", required=True, help="the product's pins by edge and order")
    parser.add_argument("--floorplan-script", default="flow/compact_floorplan.tcl")
    parser.add_argument("--target", type=float, required=True, help="starting utilization in percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="points from the target allowed")
    parser.add_argument("--growth", type=float, default=10.0, help="points that repair and the tree may add")
    parser.add_argument("--lef", action="append", help="cell and macro LEF files (default: the kit's)")
    parser.add_argument("--self-test", choices=["macro", "pins", "outline"],
                        help="plant a fault in a copy of the DEF; pass only if the check fails on it")
    parser.add_argument("--work", default="build/checks/floorplan", help="folder for the self-test's copy")
    args = parser.parse_args()

    try:
        slot = slot_of(args.limits)
        edges = pin_table(args.pins)
        script = Path(args.floorplan_script).read_text()
        halo = script_setting(script, "halo")
        pin_halo = script_setting(script, "pin_halo")
        bank_gap = script_setting(script, "bank_gap")
        margin = script_setting(script, "margin")
        masters = read_lef(args.lef or default_lefs())
        def_path = Path(args.def_file)
        if args.self_test:
            work = Path(args.work)
            work.mkdir(parents=True, exist_ok=True)
            def_path = work / f"{def_path.stem}.{args.self_test}.def"
            def_path.write_text(bad_copy(Path(args.def_file).read_text(), args.self_test, edges))
        design = read_def(def_path)
        swapped = read_def(args.swap_def)
        def_text = def_path.read_text()
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"compact_floorplan_check: FAIL cannot run: {error}")
        return 1

    report = Report()
    print(f"compact_floorplan_check: {args.def_file}")

    # Outline: a square die within the slot, the pin margin round the core
    die = design.die
    width, height = die[2] - die[0], die[3] - die[1]
    report.check(width <= slot["die_width_um"] and height <= slot["die_height_um"]
                 and width * height <= slot["die_area_um2"] and abs(width - height) < 1e-6,
                 f"die {width:.3f} x {height:.3f} um = {width * height:.1f} um2, square, within the slot "
                 f"({slot['die_width_um']:g} x {slot['die_height_um']:g} um, {slot['die_area_um2']:g} um2)")
    x0, y0, x1, y1 = core_box(design)
    report.check(all(abs(gap - margin) < 1e-6 for gap in (x0 - die[0], y0 - die[1], die[2] - x1, die[3] - y1)),
                 f"core {x1 - x0:.3f} x {y1 - y0:.3f} um, {margin:g} um inside each edge of the die")

    # Starting utilization on the scan netlist, with the spares that come after stitching
    start, core_area, _ = utilization(swapped, masters)
    spare_area = sum(masters[c.cell].width * masters[c.cell].height for name, c in design.components.items()
                     if name.startswith("spare_") and c.cell in masters)
    start_with_spares = start + 100.0 * spare_area / core_area
    report.check(abs(start_with_spares - args.target) <= args.tolerance,
                 f"utilization on the scan netlist {start:.1f}%, {start_with_spares:.1f}% with {spare_area:.0f} um2 "
                 f"of spares (target {args.target:g}% within {args.tolerance:g})")
    placed, _, _ = utilization(design, masters)
    report.check(placed <= args.target + args.growth,
                 f"utilization of this layout {placed:.1f}% (at most {args.target + args.growth:g}%)")

    # Macros: count, pin sides towards their units, places of the plan, halos
    macros = {name: c for name, c in design.components.items() if c.cell in masters and masters[c.cell].block}
    report.check(len(macros) == 9, f"{len(macros)} macros (9)")
    cells = [(c, masters[c.cell]) for c in design.components.values()
             if c.cell in masters and not masters[c.cell].block]
    for name, component in sorted(macros.items()):
        master = masters[component.cell]
        box = box_of(component, master)
        side = pin_side(master, component.orient)
        expected, unit = next(((facing, unit) for pattern, facing, unit in MACRO_FACING if pattern.match(name)),
                              (None, None))
        report.check(expected == side, f"{name} {component.orient}: pins face {side} (plan: {expected})")
        xs = [design.components[inst].x for inst in design.components if unit and inst.startswith(unit)
              and inst not in macros]
        middle = (box[0] + box[2]) / 2
        mean = sum(xs) / len(xs) if xs else middle
        report.check(bool(xs) and (mean > middle) == (side == "east"),
                     f"{name}: {unit.rstrip('.') if unit else 'its unit'} lies {'east' if mean > middle else 'west'}"
                     f" (mean x {mean:.1f} um, macro centre {middle:.1f} um)")
        keep_out = (max(x0, box[0] - (pin_halo if side == "west" else halo)), max(y0, box[1] - halo),
                    min(x1, box[2] + (pin_halo if side == "east" else halo)), min(y1, box[3] + halo))
        report.check(any(covers(blockage, keep_out) for blockage in design.blockages),
                     f"{name}: a blockage keeps {halo:g} um round it and {pin_halo:g} um on its pin side, within the core")
        intruders = [c.name for c, cell_master in cells if overlaps(keep_out, box_of(c, cell_master))]
        report.check(not intruders, f"{name}: no cell in its halo"
                     + (f" ({len(intruders)}, first {intruders[0]})" if intruders else ""))

    def boxes(pattern):
        return [box_of(c, masters[c.cell]) for name, c in macros.items() if re.match(pattern, name)]

    rows = boxes(r"u_act_input\.")
    report.check(len(rows) == 3 and all(box[0] - x0 <= EDGE_REACH for box in rows)
                 and min(box[1] for box in rows) - y0 <= EDGE_REACH,
                 "row SRAMs stand in a column flush with the west and south core edges")
    weight = boxes(r"u_pw\.u_weight_sram\.")
    report.check(len(weight) == 1 and x1 - weight[0][2] <= 0.054 + EDGE_REACH and y1 - weight[0][3] <= EDGE_REACH,
                 "weight SRAM stands flush in the north-east corner (within a site)")
    param = boxes(r"u_ctrl\.u_param_sram\.")
    banks = boxes(r"u_bank_arbiter\.")
    report.check(len(param) == 1 and y1 - param[0][3] <= EDGE_REACH and bool(banks)
                 and abs(param[0][0] - min(box[0] for box in banks)) <= EDGE_REACH,
                 "parameter SRAM stands on the north edge above the banks")
    report.check(len(banks) == 4 and bool(rows and weight) and min(box[0] for box in banks) > max(box[2] for box in rows)
                 and max(box[2] for box in banks) < weight[0][0] and min(box[1] for box in banks) - y0 <= EDGE_REACH,
                 "banks stand on the south edge between the row SRAMs and the weight SRAM")
    pairs_ok = True
    for west_bank, east_bank in (("u_bank2", "u_bank3"), ("u_bank0", "u_bank1")):
        west = boxes(rf"u_bank_arbiter\.{west_bank}\.")
        east = boxes(rf"u_bank_arbiter\.{east_bank}\.")
        gap = east[0][0] - west[0][2] if west and east else -1
        ok = bank_gap - 1e-6 <= gap < bank_gap + 0.054
        pairs_ok &= ok
        report.check(ok, f"{west_bank} and {east_bank} stand back to back {gap:.3f} um apart (at least {bank_gap:g} um)")

    # Fill of the free rows on either side of the line between the bank columns
    if pairs_ok:
        line = (boxes(r"u_bank_arbiter\.u_bank2\.")[0][2] + boxes(r"u_bank_arbiter\.u_bank3\.")[0][0]) / 2
        free = {"west": 0.0, "east": 0.0}
        for _, rx, ry, length, count in design.rows:
            row_height = 0.27 * count
            free["west"] += max(0.0, min(rx + length, line) - rx) * row_height
            free["east"] += max(0.0, rx + length - max(rx, line)) * row_height
        used = {"west": 0.0, "east": 0.0}
        for component, master in cells:
            if TAP.match(component.cell) or PHYSICAL_FILL.match(component.cell):
                continue
            side = "west" if component.x + master.width / 2 < line else "east"
            used[side] += master.width * master.height
        print(f"compact_floorplan_check: fill of the free rows {100 * used['west'] / free['west']:.1f}% west "
              f"({used['west']:.0f} of {free['west']:.0f} um2) and {100 * used['east'] / free['east']:.1f}% east "
              f"({used['east']:.0f} of {free['east']:.0f} um2) of x = {line:.3f} um; "
              f"{100 * (used['west'] + used['east']) / (free['west'] + free['east']):.1f}% overall")

    # Pins: the product's edge, layer and order along each edge
    centre = (die[0] + die[2]) / 2
    placed_pins = {name: pin for name, pin in design.pins.items() if name not in ("VDD", "VSS")}
    for edge, wanted in sorted(edges.items()):
        seen = []
        for name, layer in wanted:
            pin = placed_pins.get(name)
            if pin is None or pin.x is None:
                report.check(False, f"pin {name} is placed")
                continue
            gaps = {"west": pin.x - die[0], "east": die[2] - pin.x, "south": pin.y - die[1], "north": die[3] - pin.y}
            if min(gaps, key=gaps.get) != edge or pin.layer != layer:
                report.check(False, f"pin {name} on the {min(gaps, key=gaps.get)} edge on {pin.layer} "
                                    f"(product: {edge}, {layer})")
            seen.append((pin.y if edge in ("west", "east") else pin.x, name))
        order = [name for _, name in sorted(seen)]
        report.check(order == [name for name, _ in wanted if name in order],
                     f"{len(seen)} pins of the {edge} edge in the product's order and layers")
    extra = sorted(set(placed_pins) - {name for wanted in edges.values() for name, _ in wanted})
    report.check(not extra, "no pin beyond the product's" + (f" ({extra[0]})" if extra else ""))
    for clock in ("npu_clk", "hclk"):
        pin = placed_pins.get(clock)
        report.check(pin is not None and pin.x is not None and abs(pin.x - centre) <= CLOCK_CENTRE_SPAN,
                     f"clock pin {clock} within {CLOCK_CENTRE_SPAN:g} um of the north edge's centre")
    far = [name for name, pin in placed_pins.items() if name.startswith("h") and pin.x is not None
           and abs(pin.x - centre) > AHB_SPAN]
    report.check(not far, f"AHB-Lite pins within {AHB_SPAN:g} um of the north edge's centre"
                 + (f" ({len(far)} not, first {far[0]})" if far else ""))

    # Routing layers
    layers = re.search(r"set_routing_layers\s+-signal\s+(M\d+)-(M\d+)\s+-clock\s+(M\d+)-(M\d+)", script)
    report.check(bool(layers) and all(1 <= layer_number(layer) <= 7 for layer in (layers.groups() if layers else [])),
                 "signal and clock routing within M1 to M7" + (f" ({layers.group(0)})" if layers else ""))
    nets_section = re.search(r"^NETS.*?^END NETS", def_text, re.S | re.M)
    routed = re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", nets_section.group(0) if nets_section else "")
    report.check(bool(nets_section) and all(layer_number(layer) <= 7 for layer in routed),
                 f"{len(routed)} signal wire segments at or below M7")

    # Scan chains, the spares left out by name
    netlist = Netlist(design, masters)
    flops = [name for name, c in design.components.items() if c.cell.startswith("SDFH")]
    spares = [name for name in flops if name.startswith("spare_")]
    flops = [name for name in flops if not name.startswith("spare_")]
    print(f"compact_floorplan_check: {len(spares)} spare_* flops left out of the chains: {SPARE_REASON}")
    clocks = {name: netlist.clock_of(name) for name in flops}
    unclocked = [name for name, clock in clocks.items() if clock not in ("npu_clk", "hclk")]
    report.check(not unclocked, f"{len(flops)} scan flops on npu_clk or hclk"
                 + (f" ({len(unclocked)} not, first {unclocked[0]})" if unclocked else ""))
    lengths, on_chain = [], set()
    for index in range(CHAINS):
        members, broken = trace_chain(netlist, index)
        report.check(broken is None, f"chain {index} runs from scan_in[{index}] to scan_out[{index}]"
                     + (f": {broken}" if broken else ""))
        chain_flops = [name for name in members if name in clocks]
        latches = [name for name in members if name not in clocks]
        lengths.append(len(chain_flops))
        on_chain.update(chain_flops)
        sequence = [clocks[name] for name in chain_flops]
        if index == HCLK_CHAIN:
            hclk_count = sequence.count("hclk")
            ordered = sequence == ["hclk"] * hclk_count + ["npu_clk"] * (len(sequence) - hclk_count)
            latch_after = bool(latches) and members.index(latches[0]) == hclk_count
            report.check(ordered and len(latches) == 1 and latch_after,
                         f"chain {index}: {hclk_count} hclk flops, a lockup latch, {len(sequence) - hclk_count} npu_clk flops")
        else:
            report.check(set(sequence) <= {"npu_clk"} and not latches, f"chain {index}: npu_clk flops only")
        if chain_flops:
            report.check(not netlist.receives_crossing(chain_flops[-1], clocks),
                         f"chain {index} ends on {chain_flops[-1]}, which receives no crossing")
    report.check(len(on_chain) == len(flops), f"{len(on_chain)} of {len(flops)} scan flops on a chain")
    report.check(bool(lengths) and max(lengths) - min(lengths) <= CHAIN_SPREAD,
                 f"chain lengths {min(lengths)} to {max(lengths)} (within {CHAIN_SPREAD})")

    # Spares: clusters, ties, clock pins and spread
    spare_args = argparse.Namespace(clock="npu_clk", reach=20.0, min_clusters=40, max_clusters=60,
                                    min_share=0.5, max_share=1.5, unmoved_from=None)
    for miss in spare_check.check(design, masters, spare_args):
        report.check(False, f"spares: {miss}")

    print(f"compact_floorplan_check: {report.misses} misses")
    if args.self_test:
        if report.misses:
            print(f"compact_floorplan_check: PASS self-test, the check fails on the planted fault '{args.self_test}'")
            return 0
        print(f"compact_floorplan_check: FAIL self-test, the check passes a copy with the fault '{args.self_test}'")
        return 1
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
