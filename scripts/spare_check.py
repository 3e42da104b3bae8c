#!/usr/bin/env python3
"""Spare cells of a placed or routed DEF: clusters, ties, clock pins, spread and places

A cluster spare_NN holds one each of the kinds below and a tie-low cell, all RVT. Every input of
its gates and the flop's D, SI and SE hang on the cluster's own tie, no spare output is on a net,
and the flop's clock pin is on npu_clk. Every logic cell lies within the reach of a cluster's
centre. With --unmoved-from, every spare keeps its master and place of an earlier stage.
"""
import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan_check import Netlist  # noqa: E402
from utilization import PHYSICAL_FILL, TAP, default_lefs, read_def, read_lef  # noqa: E402

KINDS = {
    "inv": r"INVx1", "buf": r"BUFx2", "nand2": r"NAND2x1", "nor2": r"NOR2x1", "aoi21": r"AOI21x1",
    "oai21": r"OAI21x1", "ao22": r"AO22x1", "xor2": r"XOR2x1", "flop": r"SDFHx1", "tie_lo": r"TIELOx1",
}
RVT = "_ASAP7_75t_R"
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
TIED_FLOP_PINS = ("D", "SI", "SE")


class Report:
    def __init__(self):
        self.misses = []

    def check(self, passed, text):
        print(f"spare_check: {'pass' if passed else 'MISS'} {text}")
        if not passed:
            self.misses.append(text)


def centre(component, masters):
    master = masters[component.cell]
    if component.orient in ("E", "W", "FE", "FW"):
        return component.x + master.height / 2, component.y + master.width / 2
    return component.x + master.width / 2, component.y + master.height / 2


def check(design, masters, args, reference=None):
    report = Report()
    clusters = defaultdict(dict)
    strays = []
    for name, component in design.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match or match.group(2) not in KINDS:
            strays.append(name)
            continue
        clusters[match.group(1)][match.group(2)] = component
    report.check(not strays, "every spare_* cell is a kind of the plan"
                 + (f" ({len(strays)} not, first {strays[0]})" if strays else ""))

    # Clusters: count, contents, masters and places
    report.check(args.min_clusters <= len(clusters) <= args.max_clusters,
                 f"{len(clusters)} clusters (from {args.min_clusters} to {args.max_clusters})")
    incomplete = [index for index, members in clusters.items() if set(members) != set(KINDS)]
    report.check(not incomplete, f"each cluster holds one each of {', '.join(KINDS)}"
                 + (f" ({len(incomplete)} do not, first spare_{incomplete[0]})" if incomplete else ""))
    wrong = [component.name for members in clusters.values() for kind, component in members.items()
             if not re.match(rf"^{KINDS[kind]}{RVT}$", component.cell)]
    report.check(not wrong, "every spare has the plan's RVT master"
                 + (f" ({len(wrong)} not, first {wrong[0]})" if wrong else ""))
    loose = [component.name for members in clusters.values() for component in members.values()
             if component.status != "FIXED"]
    report.check(not loose, "every spare stands fixed" + (f" ({len(loose)} not, first {loose[0]})" if loose else ""))

    # Connections
    netlist = Netlist(design, masters)
    untied, driving, foreign, unclocked = [], [], [], []
    for index, members in sorted(clusters.items()):
        tie = members.get("tie_lo")
        tie_net = netlist.net_of.get((tie.name, "L")) if tie else None
        cluster_names = {component.name for component in members.values()}
        if tie_net is None:
            untied.append(f"spare_{index}_tie_lo has no net")
            continue
        foreign += [f"{inst}/{pin}" for inst, pin in netlist.loads.get(tie_net, []) if inst not in cluster_names]
        for kind, component in members.items():
            if kind == "tie_lo":
                continue
            master = masters[component.cell]
            for pin, direction in master.pins.items():
                if pin in ("VDD", "VSS"):
                    continue
                net = netlist.net_of.get((component.name, pin))
                if direction == "OUTPUT":
                    if net is not None:
                        driving.append(f"{component.name}/{pin} on {net}")
                elif kind == "flop" and pin == "CLK":
                    if netlist.clock_of(component.name) != args.clock:
                        unclocked.append(f"{component.name}/CLK on {net}")
                elif net != tie_net:
                    untied.append(f"{component.name}/{pin} on {net}")
    report.check(not untied, "every spare gate input and each flop's D, SI and SE are on the cluster's tie-low"
                 + (f" ({len(untied)} not, first {untied[0]})" if untied else ""))
    report.check(not foreign, "each tie-low drives its own cluster only"
                 + (f" ({len(foreign)} other loads, first {foreign[0]})" if foreign else ""))
    report.check(not driving, "no spare output is on a net, so no spare is in a scan chain or drives logic"
                 + (f" ({len(driving)} are, first {driving[0]})" if driving else ""))
    report.check(not unclocked, f"every spare flop's clock pin is on the {args.clock} tree"
                 + (f" ({len(unclocked)} not, first {unclocked[0]})" if unclocked else ""))

    # Share of the placed cells and spread
    logic = [component for name, component in design.components.items()
             if component.cell in masters and not masters[component.cell].block and not name.startswith("spare_")
             and not TAP.match(component.cell) and not PHYSICAL_FILL.match(component.cell)]
    spares = sum(len(members) for members in clusters.values())
    share = 100.0 * spares / max(1, spares + len(logic))
    report.check(args.min_share <= share <= args.max_share,
                 f"{spares} spare cells, {share:.2f}% of {spares + len(logic)} placed cells"
                 f" (from {args.min_share:g}% to {args.max_share:g}%)")
    centres = []
    for members in clusters.values():
        points = [centre(component, masters) for component in members.values()]
        centres.append((sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
    worst, worst_cell = 0.0, None
    for component in logic:
        x, y = centre(component, masters)
        nearest = min((math.hypot(x - cx, y - cy) for cx, cy in centres), default=math.inf)
        if nearest > worst:
            worst, worst_cell = nearest, component.name
    report.check(worst <= args.reach, f"farthest logic cell {worst:.1f} um from a cluster's centre"
                 f" (at most {args.reach:g} um){f', {worst_cell}' if worst_cell else ''}")

    # Places kept from an earlier stage
    if reference is not None:
        before = {name: component for name, component in reference.components.items() if name.startswith("spare_")}
        now = {component.name: component for members in clusters.values() for component in members.values()}
        moved = [name for name in sorted(set(before) | set(now))
                 if name not in before or name not in now
                 or (before[name].cell, before[name].x, before[name].y, before[name].orient)
                 != (now[name].cell, now[name].x, now[name].y, now[name].orient)]
        report.check(bool(before) and not moved, f"{len(now)} spares keep the masters and places of {args.unmoved_from}"
                     + (f" ({len(moved)} do not, first {moved[0]})" if moved else ""))
    return report.misses


def bad_copy(text, fault):
    """The DEF with one fault planted: a spare output on a net, or a cluster's flop gone"""
    if fault == "output":
        nets = text.index("\nNETS")
        match = re.search(r"\( spare_00_tie_lo L \)", text[nets:])
        if not match:
            raise ValueError("no net on spare_00_tie_lo to plant the fault on")
        start = nets + match.end()
        return text[:start] + " ( spare_00_inv Y )" + text[start:]
    flop = re.search(r"^\s*- spare_00_flop [^;]*;\n", text, re.M)
    if not flop:
        raise ValueError("no component spare_00_flop to take away")
    return text[:flop.start()] + text[flop.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", action="append", help="cell and macro LEF files (default: the kit's)")
    parser.add_argument("--clock", default="npu_clk")
    parser.add_argument("--reach", type=float, default=20.0, help="largest distance from a logic cell to a cluster, um")
    parser.add_argument("--min-clusters", type=int, default=40)
    parser.add_argument("--max-clusters", type=int, default=60)
    parser.add_argument("--min-share", type=float, default=0.5, help="least share of the placed cells, percent")
    parser.add_argument("--max-share", type=float, default=1.5, help="largest share of the placed cells, percent")
    parser.add_argument("--unmoved-from", help="DEF of an earlier stage whose spares must stand unchanged")
    parser.add_argument("--self-test", choices=["output", "cluster"],
                        help="plant a fault in a copy of the DEF; pass only if the check fails on it")
    parser.add_argument("--work", default="build/checks/spares", help="folder for the self-test's copy")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef or default_lefs())
        text = Path(args.def_file).read_text()
        if args.self_test:
            work = Path(args.work)
            work.mkdir(parents=True, exist_ok=True)
            copy = work / f"{Path(args.def_file).stem}.{args.self_test}.def"
            copy.write_text(bad_copy(text, args.self_test))
            design = read_def(copy)
        else:
            design = read_def(args.def_file)
        reference = read_def(args.unmoved_from) if args.unmoved_from else None
    except (OSError, ValueError) as error:
        print(f"spare_check: FAIL cannot run: {error}")
        return 1

    print(f"spare_check: {args.def_file}" + (f", a copy with the fault '{args.self_test}'" if args.self_test else ""))
    misses = check(design, masters, args, reference)
    if args.self_test:
        if misses:
            print(f"spare_check: PASS self-test, the check fails on the planted fault '{args.self_test}'")
            return 0
        print(f"spare_check: FAIL self-test, the check passes a copy with the fault '{args.self_test}'")
        return 1
    print(f"spare_check: {'FAIL' if misses else 'PASS'} {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
