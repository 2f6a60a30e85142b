#!/usr/bin/env python3
# Clock trunk width and current

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_data
from layout_data import CheckFailed, need


def trunk_net(path, driver):
    """Name and statement tokens of the net that holds the driver pin, from the DEF's NETS section."""
    instance, pin = driver.split("/")
    wanted = re.compile(rf"\(\s*{re.escape(instance)}\s+{re.escape(pin)}\s*\)")
    section = False
    buffer = []
    for line in open(need(path)):
        if not section:
            section = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            break
        buffer.append(line)
        if line.rstrip().endswith(";"):
            text = " ".join(buffer)
            buffer = []
            if wanted.search(text):
                tokens = next(iter(layout_data.statements(text)))
                return tokens[1], tokens
    raise CheckFailed(f"{path}: no net holds {instance} {pin}")


def wiring(name, tokens, design, technology):
    """Layers used by wire segments, vias placed, and segments whose width is not the rule's."""
    attributes, paths = layout_data.net_wiring(name, tokens, design.vias, technology)
    layers = set()
    vias = []
    tapered = []
    for layer, is_tapered, steps in paths:
        if is_tapered:
            tapered.append(layer)
        points = 0
        for step in steps:
            if step[0] == "point":
                points += 1
                if points >= 2:
                    layers.add(layer)
            elif step[0] == "via":
                vias.append(step[1])
                layer = step[2]
                points = 1
    return attributes.get("NONDEFAULTRULE"), layers, vias, tapered


def spef_capacitance(path, net):
    """Total capacitance of the net in farads, from its D_NET line."""
    scale = None
    names = {}
    in_map = False
    for line in open(need(path)):
        if line.startswith("*C_UNIT"):
            value, unit = line.split()[1:3]
            scale = float(value) * {"PF": 1e-12, "FF": 1e-15, "NF": 1e-9}[unit.upper()]
        elif line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and line[1:2].isdigit():
            key, value = line.split(None, 1)
            names[key] = value.strip().replace("\\", "")
        elif line.startswith("*D_NET"):
            in_map = False
            words = line.split()
            if names.get(words[1], words[1]).replace("\\", "") == net.replace("\\", ""):
                if scale is None:
                    raise CheckFailed(f"{path}: no *C_UNIT line before the nets")
                return float(words[2]) * scale
    raise CheckFailed(f"{path}: no *D_NET for {net}")


def clock_period(path, clock):
    for line in open(need(path)):
        match = re.match(rf"\s*create_clock\s+-name\s+{clock}\s+-period\s+([\d.]+)", line)
        if match:
            return float(match[1]) * 1e-9
    raise CheckFailed(f"{path}: no create_clock for {clock}")


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="the clock trunk is on double-width wire within its DC limit")
    parser.add_argument("def_file", nargs="?", default="build/release/flow/results/final.def")
    parser.add_argument("--spef", default="build/signoff/sibillini/parasitics/slow_1p08V_125C.spef")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--driver", default="u_pad_core_clk/p2c")
    parser.add_argument("--tech-lef", default=f"{flow_home}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
    parser.add_argument("--volts", type=float, default=1.08)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--em-pct", type=float, default=35.0)
    parser.add_argument("--width-ratio", type=float, default=2.0)
    options = parser.parse_args()
    print(f"clock_trunk: DEF {options.def_file}, SPEF {options.spef}, driver {options.driver}")

    technology = layout_data.Technology(need(options.tech_lef))
    design = layout_data.Design(need(options.def_file))
    name, tokens = trunk_net(options.def_file, options.driver)
    rule, layers, vias, tapered = wiring(name, tokens, design, technology)
    connections = tokens[:tokens.index("+")] if "+" in tokens else tokens
    loads = [f"{connections[index + 1]}/{connections[index + 2]}" for index in range(len(connections) - 3)
             if connections[index] == "(" and connections[index + 3] == ")" and f"{connections[index + 1]}/{connections[index + 2]}" != options.driver]
    masters = sorted({design.components.get(load.split("/")[0], ("port",))[0] for load in loads})
    print(f"clock_trunk: net {name}, rule {rule}, {len(loads)} loads ({', '.join(masters)}), layers {', '.join(sorted(layers)) or 'none'}, {len(vias)} vias")

    # judge width on every layer of the net
    failures = []
    if not layers:
        failures.append(f"net {name} has no routed wire")
    if rule is None:
        failures.append(f"net {name} has no non-default rule, so it is at minimum width")
    elif rule not in design.rules:
        failures.append(f"rule {rule} is not in the DEF's NONDEFAULTRULES")
    for layer in sorted(set(tapered)):
        failures.append(f"{tapered.count(layer)} segments on {layer} are tapered to the default width")
    frequency = 1 / clock_period(options.sdc, options.clock)
    farads = spef_capacitance(options.spef, name)
    amperes = options.scale * farads * options.volts * frequency
    print(f"clock_trunk: C {farads * 1e15:.1f} fF, V {options.volts} V, f {frequency / 1e6:.2f} MHz, I {amperes * 1e3:.4f} mA at {options.scale}x")
    print(f"{'layer':<10} {'width um':>9} {'min um':>7} {'ratio':>6} {'limit mA':>9} {'use %':>6}")
    for layer in sorted(layers, key=technology.order.index):
        minimum = technology.layers[layer]["width"]
        width = design.rules.get(rule, {}).get(layer, round(minimum * design.units)) / design.units
        limit = technology.limit_amperes(layer, width)
        share = 100 * amperes / limit
        print(f"{layer:<10} {width:>9.3f} {minimum:>7.3f} {width / minimum:>6.2f} {limit * 1e3:>9.3f} {share:>6.2f}")
        if width < options.width_ratio * minimum - 1e-6:
            failures.append(f"{layer}: width {width:g} um is under {options.width_ratio:g} times the minimum {minimum:g} um")
        if share > options.em_pct:
            failures.append(f"{layer}: {share:.1f}% of the DC limit, over {options.em_pct}%")
    for via in sorted(set(vias)):
        shapes = design.vias[via]["shapes"] if via in design.vias else {layer: (count, None) for layer, count in technology.vias[via]["cuts"].items()}
        for layer, (count, _) in shapes.items():
            if technology.layers.get(layer, {}).get("type") == "CUT":
                share = 100 * amperes / technology.limit_amperes(layer, count)
                print(f"{via:<24} {count} cuts on {layer}, {share:.2f}% of the DC limit")
                if share > options.em_pct:
                    failures.append(f"via {via}: {share:.1f}% of the DC limit, over {options.em_pct}%")
    for failure in failures:
        print(f"clock_trunk: FAIL: {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckFailed, layout_data.NotUnderstood) as error:
        print(f"clock_trunk: FAIL: {error}")
        sys.exit(1)
