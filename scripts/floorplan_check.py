#!/usr/bin/env python3
"""Floorplan and scan check of a placed DEF"""

import argparse
import re
import sys
from collections import defaultdict

from utilization import core_box, default_lefs, read_def, read_lef, utilization

# Pin edge of each port, by name
PIN_EDGES = [
    (re.compile(r"^act_"), "west"),
    (re.compile(r"^res_"), "east"),
    (re.compile(r"^(npu_clk|hclk)$"), "north"),
    (re.compile(r"^h"), "north"),
    (re.compile(r"^(scan_|npu_rst_n$)"), "south"),
]

# Side that each macro's pins must face, by instance name, and the unit that they face
MACRO_FACING = [
    (re.compile(r"^u_act_input\.u_row_sram\d\."), "east", "u_dw."),
    (re.compile(r"^u_ctrl\.u_param_sram\."), "east", "u_ctrl."),
    (re.compile(r"^u_bank_arbiter\.u_bank[02]\."), "west", "u_compactor."),
    (re.compile(r"^u_bank_arbiter\.u_bank[13]\."), "east", "u_pw."),
    (re.compile(r"^u_pw\.u_weight_sram\."), "west", "u_pw."),
]

CHAINS = 8
HCLK_CHAIN = 7
CHAIN_SPREAD = 4
CLOCK_CENTRE_SPAN = 10.0
EDGE_REACH = 1.0


class Report:
    def __init__(self):
        self.misses = 0

    def check(self, passed, text):
        print(f"floorplan_check: {'pass' if passed else 'MISS'} {text}")
        if not passed:
            self.misses += 1


def flow_setting(text, name):
    match = re.search(rf"^set {name}\s+([\d.]+)", text, re.M)
    if not match:
        raise ValueError(f"the floorplan script sets no {name}")
    return float(match.group(1))


def layer_number(name):
    match = re.match(r"^M(\d+)$", name)
    if not match:
        raise ValueError(f"unknown layer {name}")
    return int(match.group(1))


def pin_side(master, orient):
    """Edge that a macro's signal pins face once placed in this orientation."""
    xs = [x for pin, values in master.pin_x.items() if pin not in ("VDD", "VSS") for x in values]
    if not xs:
        raise ValueError(f"{master.name} has no signal pin shapes")
    west_in_master = sum(xs) / len(xs) < master.width / 2
    mirrored = orient in ("FN", "S", "MY", "R180")
    return "west" if west_in_master != mirrored else "east"


def box_of(component, master):
    if component.orient in ("E", "W", "FE", "FW"):
        return (component.x, component.y, component.x + master.height, component.y + master.width)
    return (component.x, component.y, component.x + master.width, component.y + master.height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-3 and outer[1] <= inner[1] + 1e-3 and \
        outer[2] >= inner[2] - 1e-3 and outer[3] >= inner[3] - 1e-3


class Netlist:
    """Drivers and loads of every net, by the LEF's pin directions."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.driver = {}
        self.loads = defaultdict(list)
        self.net_of = {}
        for net, terms in design.nets.items():
            for inst, pin in terms:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    port = design.pins.get(pin)
                    if port and port.direction == "INPUT":
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))
                    continue
                component = design.components.get(inst)
                master = masters.get(component.cell) if component else None
                direction = master.pins.get(pin, "INPUT") if master else "INPUT"
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def cell(self, inst):
        return self.design.components[inst].cell

    def clock_of(self, inst):
        """Clock port reached backwards from the CLK pin through gates and buffers."""
        net = self.net_of.get((inst, "CLK"))
        for _ in range(16):
            if net is None:
                return None
            source = self.driver.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            cell = self.cell(source[0])
            net = self.net_of.get((source[0], "CLK") if cell.startswith("ICG") else (source[0], "A"))
        return None

    def receives_crossing(self, inst, clocks):
        """True if a register of another clock reaches the D pin within four gates."""
        frontier = [self.net_of.get((inst, "D"))]
        seen = set()
        for _ in range(4):
            following = []
            for net in frontier:
                if net is None or net in seen:
                    continue
                seen.add(net)
                source = self.driver.get(net)
                if source is None or source[0] == "PIN":
                    continue
                if source[0] in clocks:
                    if clocks[source[0]] != clocks[inst]:
                        return True
                    continue
                master = self.masters[self.cell(source[0])]
                if master.block or SEQUENTIAL.match(master.name):
                    continue
                following += [self.net_of.get((source[0], pin)) for pin, direction in master.pins.items()
                              if direction == "INPUT"]
            frontier = following
        return False


BUFFERS = re.compile(r"^(BUF|HB)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")


def trace_chain(netlist, index):
    """Cells of chain index from scan_in to scan_out, through buffers, or a reason why it breaks."""
    net = netlist.net_of.get(("PIN", f"scan_in[{index}]"))
    members = []
    for _ in range(100000):
        if net is None:
            return members, "breaks on an unconnected net"

        # Gather the scan loads and the scan_out pin behind any buffers on the net
        scan_loads = []
        reaches_out = False
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in netlist.loads.get(current, []):
                if inst == "PIN":
                    reaches_out |= pin == f"scan_out[{index}]"
                elif pin == "SI" or (pin == "D" and netlist.cell(inst).startswith("DLL")):
                    scan_loads.append((inst, pin))
                elif BUFFERS.match(netlist.cell(inst)):
                    pending.append(netlist.net_of.get((inst, "Y")))
        if len(scan_loads) > 1:
            return members, f"forks on net {net}"
        if scan_loads:
            inst, pin = scan_loads[0]
            members.append(inst)
            net = netlist.net_of.get((inst, "Q" if pin == "D" else "QN"))
        elif reaches_out:
            return members, None
        else:
            return members, f"ends on net {net} without reaching scan_out[{index}]"
    return members, "does not end"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--swap-def", required=True, help="DEF after the scan swap, before repair")
    parser.add_argument("--floorplan-script", default="flow/floorplan.tcl")
    parser.add_argument("--lef", action="append", help="cell and macro LEF files (default: the kit's)")
    parser.add_argument("--growth", type=float, default=10.0,
                        help="points of utilization that placement repair may add")
    args = parser.parse_args()

    try:
        with open(args.floorplan_script) as handle:
            script = handle.read()
        target = 100 * flow_setting(script, "utilization")
        aspect = flow_setting(script, "aspect")
        halo = flow_setting(script, "halo")
        pin_halo = flow_setting(script, "pin_halo")
        bank_gap = flow_setting(script, "bank_gap")
        site_width = flow_setting(script, "site_width")
        masters = read_lef(args.lef or default_lefs())
        design = read_def(args.def_file)
        swapped = read_def(args.swap_def)
    except (OSError, ValueError) as error:
        print(f"floorplan_check: cannot run: {error}")
        return 2

    report = Report()
    print(f"floorplan_check: {args.def_file}")

    # Utilization and outline
    start, _, _ = utilization(swapped, masters)
    placed, _, _ = utilization(design, masters)
    report.check(abs(start - target) <= 1.0, f"utilization after the scan swap {start:.1f}% (target {target:.0f}%)")
    report.check(placed <= target + args.growth,
                 f"placed utilization {placed:.1f}% (at most {target + args.growth:.0f}%)")
    x0, y0, x1, y1 = core_box(design)
    ratio = (x1 - x0) / (y1 - y0)
    report.check(abs(ratio - aspect) <= 0.02 * aspect, f"core {x1 - x0:.2f} x {y1 - y0:.2f} um, ratio {ratio:.3f} ({aspect}:1)")

    # Macros: orientation, place, halos
    macros = {name: component for name, component in design.components.items()
              if component.cell in masters and masters[component.cell].block}
    report.check(len(macros) == 9, f"{len(macros)} macros (9)")
    netlist = Netlist(design, masters)
    cells = [(component, masters[component.cell]) for component in design.components.values()
             if component.cell in masters and not masters[component.cell].block]
    for name, component in sorted(macros.items()):
        master = masters[component.cell]
        box = box_of(component, master)
        side = pin_side(master, component.orient)
        expected, unit = next(((facing, unit) for pattern, facing, unit in MACRO_FACING if pattern.match(name)),
                              (None, None))
        report.check(expected == side, f"{name} {component.orient}: pins face {side} (plan: {expected})")

        # The unit that the plan puts at the pins must lie on the pin side
        xs = [design.components[inst].x for inst in design.components
              if unit and inst.startswith(unit) and inst not in macros]
        centre = (box[0] + box[2]) / 2
        mean = sum(xs) / len(xs) if xs else centre
        report.check(bool(xs) and (mean > centre) == (side == "east"),
                     f"{name}: {unit.rstrip('.') if unit else 'its unit'} lies {'east' if mean > centre else 'west'}"
                     f" (mean x {mean:.1f} um, macro centre {centre:.1f} um)")

        keep_out = (max(x0, box[0] - (pin_halo if side == "west" else halo)), max(y0, box[1] - halo),
                    min(x1, box[2] + (pin_halo if side == "east" else halo)), min(y1, box[3] + halo))
        report.check(any(covers(blockage, keep_out) for blockage in design.blockages),
                     f"{name}: a blockage keeps {halo:g} um round it and {pin_halo:g} um on its pin side")
        intruders = [component.name for component, cell_master in cells
                     if overlaps(keep_out, box_of(component, cell_master))]
        report.check(not intruders, f"{name}: no cell in its halo"
                     + (f" ({len(intruders)}, first {intruders[0]})" if intruders else ""))

    def macro_box(pattern):
        return [box_of(component, masters[component.cell]) for name, component in macros.items() if re.match(pattern, name)]

    rows = macro_box(r"u_act_input\.")
    report.check(bool(rows) and all(box[0] - x0 <= halo + EDGE_REACH for box in rows),
                 "row SRAMs stand a halo inside the west edge")
    weight = macro_box(r"u_pw\.u_weight_sram\.")
    report.check(bool(weight) and x1 - weight[0][2] <= EDGE_REACH and y1 - weight[0][3] <= EDGE_REACH,
                 "weight SRAM stands in the north-east corner")
    param = macro_box(r"u_ctrl\.u_param_sram\.")
    report.check(bool(param) and y1 - param[0][3] <= EDGE_REACH, "parameter SRAM stands on the north edge")
    banks = macro_box(r"u_bank_arbiter\.")
    report.check(bool(banks and rows and weight) and min(box[0] for box in banks) > max(box[2] for box in rows)
                 and max(box[2] for box in banks) < weight[0][0], "banks stand between the row SRAMs and the weight SRAM")

    # Bank columns back to back, apart by the floorplan's gap rounded up to the site grid
    for west_bank, east_bank in (("u_bank2", "u_bank3"), ("u_bank0", "u_bank1")):
        west = macro_box(rf"u_bank_arbiter\.{west_bank}\.")
        east = macro_box(rf"u_bank_arbiter\.{east_bank}\.")
        if not (west and east):
            report.check(False, f"{west_bank} and {east_bank} are placed")
            continue
        gap = east[0][0] - west[0][2]
        on_grid = all(abs(x / site_width - round(x / site_width)) < 1e-3 for x in (west[0][0], east[0][0]))
        report.check(bank_gap - 1e-6 <= gap < bank_gap + site_width and on_grid,
                     f"{west_bank} and {east_bank} stand back to back {gap:.3f} um apart"
                     f" (at least {bank_gap:g} um, origins on the {site_width:g} um site grid)")

    # Pins by edge
    die = design.die
    for name, pin in sorted(design.pins.items()):
        if pin.net in ("VDD", "VSS") or name in ("VDD", "VSS"):
            continue
        expected = next((edge for pattern, edge in PIN_EDGES if pattern.match(name)), None)
        if pin.x is None:
            report.check(False, f"pin {name} is not placed")
            continue
        distances = {"west": pin.x - die[0], "east": die[2] - pin.x, "south": pin.y - die[1], "north": die[3] - pin.y}
        edge = min(distances, key=distances.get)
        if edge != expected:
            report.check(False, f"pin {name} on the {edge} edge (plan: {expected})")
        if layer_number(pin.layer) > 7:
            report.check(False, f"pin {name} on {pin.layer}, above M7")
    report.check(True, f"{len(design.pins)} pins checked for edge and layer")
    centre = (die[0] + die[2]) / 2
    for clock in ("npu_clk", "hclk"):
        pin = design.pins.get(clock)
        report.check(pin is not None and pin.x is not None and abs(pin.x - centre) <= CLOCK_CENTRE_SPAN,
                     f"clock pin {clock} within {CLOCK_CENTRE_SPAN:g} um of the north edge's centre")

    # Routing layers of the flow
    layers = re.search(r"set_routing_layers\s+-signal\s+(M\d+)-(M\d+)\s+-clock\s+(M\d+)-(M\d+)", script)
    report.check(bool(layers) and all(1 <= layer_number(layer) <= 7 for layer in (layers.groups() if layers else [])),
                 "signal and clock routing within M1 to M7" + (f" ({layers.group(0)})" if layers else ""))
    routed = re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", re.search(r"^NETS.*?^END NETS", open(args.def_file).read(), re.S | re.M).group(0))
    report.check(all(layer_number(layer) <= 7 for layer in routed), f"{len(routed)} signal wire segments at or below M7")

    # Scan chains
    flops = [name for name, component in design.components.items() if component.cell.startswith("SDFH")]
    clocks = {name: netlist.clock_of(name) for name in flops}
    unclocked = [name for name, clock in clocks.items() if clock not in ("npu_clk", "hclk")]
    report.check(not unclocked, f"{len(flops)} scan flops on npu_clk or hclk"
                 + (f" ({len(unclocked)} not, first {unclocked[0]})" if unclocked else ""))
    lengths = []
    on_chain = set()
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
    report.check(max(lengths) - min(lengths) <= CHAIN_SPREAD,
                 f"chain lengths {min(lengths)} to {max(lengths)} (within {CHAIN_SPREAD})")

    print(f"floorplan_check: {report.misses} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
