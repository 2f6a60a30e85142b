#!/usr/bin/env python3
# Supply IR drop and EM at the scaled workload

import argparse
import collections
import csv
import glob
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_data

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BUCKET_UM = 20.0
MATCH_UM = 0.005
VIA_REACH_UM = 5.0


class CheckFailed(Exception):
    pass


def arguments():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    parser = argparse.ArgumentParser(description="IR drop and supply EM from a sign-off run's ir/ files")
    parser.add_argument("run", nargs="?", default="build/signoff/sibillini", help="folder of a whole sign-off run")
    parser.add_argument("--def", dest="def_file", default="build/release/flow/results/final.def", help="the run's final DEF")
    parser.add_argument("--tech-lef", default=f"{flow_home}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
    parser.add_argument("--macro-lef", action="append", default=None, help="LEF of cells, macros and pads (repeatable)")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--pad-cell", action="append", default=None, help="NET=MASTER of that rail's core supply pad")
    parser.add_argument("--pads", type=int, default=6, help="core supply pads a rail")
    parser.add_argument("--supply", type=float, default=None, help="supply in volts when the run has no report.json")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--ir-pct", type=float, default=2.0)
    parser.add_argument("--em-pct", type=float, default=35.0)
    parser.add_argument("--out", default="build/checks/power_grid")
    options = parser.parse_args()
    if options.macro_lef is None:
        options.macro_lef = sorted(glob.glob(f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef")) + [f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef", f"{flow_home}/platforms/ihp-sg13g2/lef/bondpad_70x70.lef", f"{flow_home}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]
    if options.pad_cell is None:
        options.pad_cell = [f"{options.power}=sg13g2_IOPadVdd", f"{options.ground}=sg13g2_IOPadVss"]
    return options


def need(path):
    if not os.path.isfile(path):
        raise CheckFailed(f"missing input {path}")
    return path


def supply_from_report(options):
    """The workload corner's supply: from report.json's power item, else --supply, else the slow corner's 1.08 V."""
    report_path = os.path.join(options.run, "report.json")
    if not os.path.isfile(report_path):
        supply = options.supply or 1.08
        print(f"power_grid: no report.json in {options.run}, supply {supply} V")
        return supply, None
    report = json.load(open(report_path))
    items = report.get("checks", {}).get("power", {}).get("items")
    if not items:
        raise CheckFailed(f"{report_path}: no items of the check power")
    texts = [item.get("text", "") for item in items if item.get("name") == "total"]
    match = re.search(r"corner (\w*?(\d+)p(\d+)V\w*)", texts[0]) if texts else None
    if not match:
        raise CheckFailed(f"{report_path}: the power item 'total' names no corner with a supply: {texts[:1]}")
    supply = float(f"{match[2]}.{match[3]}")
    print(f"power_grid: workload corner {match[1]}, supply {supply} V (report.json)")
    return supply, report


def check_feeds(options, report, design):
    """Each rail is fed only at its own core pads, as many as the plan gives."""
    for entry in options.pad_cell:
        net, master = entry.split("=")
        count = sum(1 for placed in design.components.values() if placed[0] == master)
        print(f"power_grid: {net} has {count} {master} pads")
        if count != options.pads:
            raise CheckFailed(f"{net}: {count} pads of {master}, the plan gives {options.pads}")
    if report is None:
        return
    notes = " ".join(report.get("checks", {}).get("ir", {}).get("notes", []))
    for net in (options.power, options.ground):
        if not re.search(rf"\b{net} over its \d+ pin shapes on \w+, at pads", notes):
            raise CheckFailed(f"report.json: the ir check does not say that {net} was fed at its pads only: '{notes[:200]}'")


def read_csv(path, header):
    with open(need(path)) as stream:
        rows = list(csv.reader(stream))
    if not rows or [cell.strip() for cell in rows[0]] != header:
        raise CheckFailed(f"{path}: header is not {','.join(header)}")
    if len(rows) < 2:
        raise CheckFailed(f"{path}: no data rows")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(header):
            raise CheckFailed(f"{path} line {number}: {len(row)} fields, expected {len(header)}")
    return rows[1:]


def number(text, path, line):
    try:
        value = float(text)
    except ValueError:
        raise CheckFailed(f"{path} line {line}: '{text}' is not a number")
    if not math.isfinite(value):
        raise CheckFailed(f"{path} line {line}: '{text}' is not finite")
    return value


def ir_drop(options, net, supply, is_ground):
    path = os.path.join(options.run, "ir", f"{net}.voltage.csv")
    rows = read_csv(path, VOLTAGE_HEADER)
    nodes = []
    for line, row in enumerate(rows, start=2):
        volts = number(row[5], path, line)
        drop = volts if is_ground else supply - volts
        if drop < -1e-4:
            raise CheckFailed(f"{path} line {line}: {volts} V lies outside the rail of {supply} V, so the supply is not the run's")
        nodes.append((number(row[3], path, line), number(row[4], path, line), drop * options.scale, row[0]))
    worst = max(nodes, key=lambda node: node[2])
    share = 100 * worst[2] / supply
    print(f"power_grid: {net} {len(nodes)} terminals, worst drop {worst[2] * 1e3:.2f} mV ({share:.3f}% of {supply} V) at {worst[3]} ({worst[0]:g}, {worst[1]:g}) at {options.scale}x")
    return nodes, share, worst


class Index:
    def __init__(self, design, net, technology):
        self.units = design.units
        self.wires = collections.defaultdict(list)
        self.vias = collections.defaultdict(list)
        for layer, box, width in design.wires[net]:
            for key in self._keys(layer, box):
                self.wires[key].append((box, width))

        # index each via's cuts, and its metal pads as wires, which the solver also divides into segments
        for name, point in design.via_places[net]:
            for layer, (count, shape) in design.vias[name]["shapes"].items():
                box = tuple(value + point[index % 2] for index, value in enumerate(shape))
                kind = technology.layers.get(layer, {}).get("type")
                for key in self._keys(layer, box):
                    if kind == "CUT":
                        self.vias[key].append((box, count, name, point))
                    elif kind == "ROUTING":
                        self.wires[key].append((box, min(box[2] - box[0], box[3] - box[1])))

    def _keys(self, layer, box):
        step = BUCKET_UM * self.units
        for column in range(math.floor(box[0] / step), math.floor(box[2] / step) + 1):
            for row in range(math.floor(box[1] / step), math.floor(box[3] / step) + 1):
                yield (layer, column, row)

    def _key(self, layer, point):
        step = BUCKET_UM * self.units
        return (layer, math.floor(point[0] / step), math.floor(point[1] / step))

    def wire_width(self, layer, start, end):
        """Width in DEF units of the widest shape that holds the whole segment."""
        margin = MATCH_UM * self.units
        middle = ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
        horizontal = abs(end[0] - start[0]) >= abs(end[1] - start[1])
        best = None
        for box, width in self.wires[self._key(layer, middle)]:
            along = width / 2 + margin
            grow = (along, margin) if horizontal else (margin, along)
            grown = (box[0] - grow[0], box[1] - grow[1], box[2] + grow[0], box[3] + grow[1])
            if layout_data.inside(start, grown) and layout_data.inside(end, grown):
                across = (box[3] - box[1]) if horizontal else (box[2] - box[0])
                best = max(best or 0, across)
        return best

    def via_cuts(self, cut, start, end):
        """Cuts of the via nearest to the segment. The solver joins a via to nearby nodes of its two layers, which
        may lie off the via's own box, so the nearest via within VIA_REACH_UM counts."""
        reach = VIA_REACH_UM * self.units
        span = (min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))
        found = []
        for key in {self._key(cut, start), self._key(cut, end)}:
            for box, count, _, _ in self.vias[key]:
                gap = math.hypot(max(box[0] - span[2], span[0] - box[2], 0), max(box[1] - span[3], span[1] - box[3], 0))
                if gap <= reach:
                    found.append((gap, count))
        return min(found)[1] if found else None


class Cells:
    """Placed instances by box, for segments that lie inside a cell's or macro's own pins."""

    def __init__(self, design, sizes):
        self.step = BUCKET_UM * design.units
        self.buckets = collections.defaultdict(list)
        for master, origin, orientation in design.components.values():
            if master in sizes:
                width, height = layout_data.oriented_size(sizes[master], orientation)
                box = (origin[0], origin[1], origin[0] + width * design.units, origin[1] + height * design.units)
                for column in range(math.floor(box[0] / self.step), math.floor(box[2] / self.step) + 1):
                    for row in range(math.floor(box[1] / self.step), math.floor(box[3] / self.step) + 1):
                        self.buckets[(column, row)].append((box, master))

    def at(self, point):
        key = (math.floor(point[0] / self.step), math.floor(point[1] / self.step))
        for box, master in self.buckets[key]:
            if layout_data.inside(point, box):
                return master
        return None

    def holding(self, start, end):
        """The master whose pins hold both ends of a segment, where both ends lie inside placed instances."""
        first = self.at(start)
        return first if first and self.at(end) else None


def electromigration(options, net, technology, design, cells):
    path = os.path.join(options.run, "ir", f"{net}.current.csv")
    rows = read_csv(path, CURRENT_HEADER)
    index = Index(design, net, technology)
    segments = []
    in_macros = collections.Counter()
    for line, row in enumerate(rows, start=2):
        lower, upper = row[0], row[3]
        for layer in (lower, upper):
            if layer not in technology.layers or technology.layers[layer]["type"] != "ROUTING":
                raise CheckFailed(f"{path} line {line}: '{layer}' is no routing layer of the technology LEF")
        start = tuple(number(value, path, line) for value in row[1:3])
        end = tuple(number(value, path, line) for value in row[4:6])
        amperes = abs(number(row[6], path, line)) * options.scale
        start_units = tuple(value * design.units for value in start)
        end_units = tuple(value * design.units for value in end)
        if lower == upper:
            width = index.wire_width(lower, start_units, end_units)
            element, size = lower, (width / design.units if width else None)
        else:
            cuts = technology.cuts_between(lower, upper)
            if len(cuts) != 1:
                raise CheckFailed(f"{path} line {line}: a via from {lower} to {upper}, which are not adjacent layers")
            element, size = cuts[0], index.via_cuts(cuts[0], start_units, end_units)
        if size is None:
            master = cells.holding(start_units, end_units)
            if master:
                in_macros[master] += 1
                continue
            raise CheckFailed(f"{path} line {line}: no {element} shape of {net} in the DEF at ({start[0]:g}, {start[1]:g})")
        limit = technology.limit_amperes(element, size)
        segments.append((element, start, end, amperes, size, 100 * amperes / limit))
    if in_macros:
        largest = ", ".join(f"{master} {count}" for master, count in in_macros.most_common(3))
        print(f"power_grid: {net} {sum(in_macros.values())} segments inside the pins of {len(in_macros)} masters, not judged ({largest})")
    if not segments:
        raise CheckFailed(f"{path}: no strap, ring segment or via to judge")
    print(f"power_grid: {net} {len(segments)} segments and vias judged")
    return segments


def draw(options, results, supply):
    try:
        import matplotlib
    except ImportError:
        raise CheckFailed("matplotlib is missing: python3 -m pip install matplotlib")
    matplotlib.use("Agg")
    import matplotlib.pyplot as pyplot
    from matplotlib.collections import LineCollection

    # draw the IR map
    figure, axes = pyplot.subplots(1, len(results), figsize=(7 * len(results), 6), squeeze=False)
    for axis, (net, result) in zip(axes[0], results.items()):
        nodes = result["nodes"]
        points = axis.scatter([node[0] for node in nodes], [node[1] for node in nodes], c=[node[2] * 1e3 for node in nodes], s=2, cmap="inferno_r",
                              vmin=0, vmax=options.ir_pct / 100 * supply * 1e3)
        figure.colorbar(points, ax=axis, label=f"drop at {options.scale}x (mV)")
        axis.set_title(f"{net} worst {result['share']:.3f}% (limit {options.ir_pct}%)")
        axis.set_aspect("equal")
        axis.set_xlabel("x (um)")
        axis.set_ylabel("y (um)")
    figure.tight_layout()
    figure.savefig(os.path.join(options.out, "ir_map.png"), dpi=110)
    pyplot.close(figure)

    # draw the EM map, vias as dots above the wires
    figure, axes = pyplot.subplots(1, len(results), figsize=(7 * len(results), 6), squeeze=False)
    for axis, (net, result) in zip(axes[0], results.items()):
        wires = sorted((segment for segment in result["segments"] if segment[1] != segment[2]), key=lambda segment: segment[5])
        vias = [segment for segment in result["segments"] if segment[1] == segment[2]]
        lines = LineCollection([(segment[1], segment[2]) for segment in wires], array=[segment[5] for segment in wires], cmap="viridis",
                               clim=(0, options.em_pct), linewidths=1.2)
        axis.add_collection(lines)
        axis.scatter([via[1][0] for via in vias], [via[1][1] for via in vias], c=[via[5] for via in vias], cmap="viridis", vmin=0, vmax=options.em_pct, s=4)
        figure.colorbar(lines, ax=axis, label=f"share of DC limit at {options.scale}x (%)")
        axis.autoscale()
        axis.set_title(f"{net} worst {result['worst_em']:.1f}% (limit {options.em_pct}%)")
        axis.set_aspect("equal")
        axis.set_xlabel("x (um)")
    figure.tight_layout()
    figure.savefig(os.path.join(options.out, "em_map.png"), dpi=110)
    pyplot.close(figure)


def main():
    options = arguments()
    os.makedirs(options.out, exist_ok=True)
    print(f"power_grid: run {options.run}, DEF {options.def_file}, scale {options.scale}")
    supply, report = supply_from_report(options)
    technology = layout_data.Technology(need(options.tech_lef))
    sizes = layout_data.macro_sizes([need(path) for path in options.macro_lef])
    design = layout_data.Design(need(options.def_file), special_nets=(options.power, options.ground))
    for net in (options.power, options.ground):
        if net not in design.found_special:
            raise CheckFailed(f"{options.def_file}: no special net {net}")
    check_feeds(options, report, design)
    cells = Cells(design, sizes)

    # judge each rail
    results = {}
    failures = []
    for net, is_ground in ((options.power, False), (options.ground, True)):
        nodes, share, worst = ir_drop(options, net, supply, is_ground)
        segments = electromigration(options, net, technology, design, cells)
        worst_em = max(segment[5] for segment in segments)
        results[net] = {"nodes": nodes, "share": share, "worst": worst, "segments": segments, "worst_em": worst_em}
        if share > options.ir_pct:
            failures.append(f"{net} IR drop {share:.3f}% over {options.ir_pct}%")
        over = [segment for segment in segments if segment[5] > options.em_pct]
        if over:
            failures.append(f"{net} {len(over)} segments over {options.em_pct}% of the DC limit, worst {worst_em:.1f}%")

    # summarize the worst segment per layer
    lines = [f"supply {supply} V, currents and drops scaled by {options.scale}", ""]
    for net, result in results.items():
        worst = result["worst"]
        lines.append(f"{net} IR drop {worst[2] * 1e3:.2f} mV = {result['share']:.3f}% (limit {options.ir_pct}%) at {worst[3]} ({worst[0]:g}, {worst[1]:g})")
        lines.append(f"{'layer':<10} {'count':>7} {'worst %':>8} {'current mA':>11} {'width um/cuts':>14}  where")
        by_layer = collections.defaultdict(list)
        for segment in result["segments"]:
            by_layer[segment[0]].append(segment)
        for layer in technology.order:
            if layer in by_layer:
                top = max(by_layer[layer], key=lambda segment: segment[5])
                lines.append(f"{layer:<10} {len(by_layer[layer]):>7} {top[5]:>8.2f} {top[3] * 1e3:>11.4f} {top[4]:>14g}  ({top[1][0]:g}, {top[1][1]:g}) to ({top[2][0]:g}, {top[2][1]:g})")
        lines.append("")
    lines.append("FAIL: " + "; ".join(failures) if failures else "PASS")
    summary = "\n".join(lines) + "\n"
    open(os.path.join(options.out, "summary.txt"), "w").write(summary)
    print(summary, end="")
    draw(options, results, supply)
    print(f"power_grid: maps and summary in {options.out}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckFailed, layout_data.NotUnderstood) as error:
        print(f"power_grid: FAIL: {error}")
        sys.exit(1)
