#!/usr/bin/env python3
# Non-default spacing of the clock wiring

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_data
from layout_data import CheckFailed, need


def net_statements(path, section):
    """Yield the token lists of one DEF section's statements, one net at a time."""
    inside = False
    buffer = []
    for line in open(path):
        if not inside:
            inside = line.startswith(section + " ")
            continue
        if line.startswith("END " + section):
            return
        buffer.append(line)
        if line.rstrip().endswith(";"):
            for tokens in layout_data.statements(" ".join(buffer)):
                if tokens:
                    yield tokens
            buffer = []
    if not inside:
        raise CheckFailed(f"{path} has no {section} section")
    raise CheckFailed(f"{path}: the {section} section has no end")


def rules(path):
    """Width and spacing of each layer of each non-default rule, in DEF units."""
    found = {}
    for tokens in net_statements(path, "NONDEFAULTRULES"):
        layers = {}
        for field in " ".join(tokens[2:]).split("+"):
            words = field.split()
            if words[:1] == ["LAYER"] and "SPACING" in words:
                layers[words[1]] = (int(words[words.index("WIDTH") + 1]), int(words[words.index("SPACING") + 1]))
        found[tokens[1]] = layers
    return found


def box_of(layer, width, start, end, extension):
    """Rectangle of a wire segment of the given width, extended past both ends."""
    if start[0] != end[0] and start[1] != end[1]:
        raise layout_data.NotUnderstood(f"diagonal wire on {layer} from {start} to {end}")
    half = width // 2
    if start[1] == end[1]:
        return (min(start[0], end[0]) - extension, start[1] - half, max(start[0], end[0]) + extension, start[1] + width - half)
    return (start[0] - half, min(start[1], end[1]) - extension, start[0] + width - half, max(start[1], end[1]) + extension)


def net_shapes(tokens, technology, design_vias, units, rule):
    """Wire shapes of one net as (layer, box, drawn with the rule), from its routing statements."""
    shapes = []
    _, paths = layout_data.net_wiring(tokens[1], tokens, design_vias, technology)
    for layer, tapered, steps in paths:
        previous = None
        for step in steps:
            if step[0] == "point":
                point, extension = step[1], step[2]
                if previous is not None and point != previous:
                    with_rule = rule is not None and not tapered and layer in rule
                    default = round(technology.layers[layer]["width"] * units)
                    width = rule[layer][0] if with_rule else default
                    extension = width // 2 if extension is None else extension
                    shapes.append((layer, box_of(layer, width, previous, point, extension), with_rule))
                previous = point
            elif step[0] == "rect":
                offsets = step[1]
                shapes.append((layer, (previous[0] + offsets[0], previous[1] + offsets[1],
                                       previous[0] + offsets[2], previous[1] + offsets[3]), False))
            else:
                layer = step[2]
    return shapes


def gap(first, second):
    """Edge-to-edge distance of two rectangles, 0 where they touch or overlap."""
    dx = max(0, max(first[0], second[0]) - min(first[2], second[2]))
    dy = max(0, max(first[1], second[1]) - min(first[3], second[3]))
    return (dx * dx + dy * dy) ** 0.5


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="wires drawn with a non-default rule keep the rule's spacing")
    parser.add_argument("def_file", nargs="?", default="build/release/flow/results/final.def")
    parser.add_argument("--tech-lef", default=f"{flow_home}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
    parser.add_argument("--show", type=int, default=20, help="shortfalls to list")
    options = parser.parse_args()
    print(f"clock_spacing: DEF {options.def_file}")

    # read the layers, the rules and the vias
    technology = layout_data.Technology(need(options.tech_lef))
    design = layout_data.Design(need(options.def_file))
    found_rules = rules(options.def_file)
    spaced = {name: layers for name, layers in found_rules.items() if layers}
    if not spaced:
        raise CheckFailed(f"{options.def_file} has no non-default rule with a spacing")

    # read every net's wires, and which of them carry a rule
    ruled = []
    others = collections.defaultdict(list)
    tile = 20 * design.units
    ruled_nets = set()
    net_count = 0
    for tokens in net_statements(options.def_file, "NETS"):
        net_count += 1
        name = tokens[1]
        rule_name = tokens[tokens.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in tokens else None
        if rule_name is not None and rule_name not in found_rules:
            raise CheckFailed(f"net {name} names rule {rule_name}, which the DEF lacks")
        rule = spaced.get(rule_name)
        for layer, box, with_rule in net_shapes(tokens, technology, design.vias, design.units, rule):
            if with_rule:
                ruled.append((name, layer, box, rule[layer][1]))
                ruled_nets.add(name)
            for x in range(box[0] // tile, box[2] // tile + 1):
                for y in range(box[1] // tile, box[3] // tile + 1):
                    others[(layer, x, y)].append((name, box))
    if not ruled:
        raise CheckFailed(f"{options.def_file}: no net has a wire drawn with a non-default rule")
    print(f"clock_spacing: {net_count} nets read, {len(ruled_nets)} with {len(ruled)} wires drawn with a rule "
          f"({', '.join(sorted(spaced))}); other nets' wires and patches are compared, vias are not")

    # compare each rule wire with the other nets' wires near it
    shortfalls = {}
    for name, layer, box, spacing in ruled:
        reach = spacing // tile + 1
        for x in range(box[0] // tile - reach, box[2] // tile + reach + 1):
            for y in range(box[1] // tile - reach, box[3] // tile + reach + 1):
                for other, other_box in others.get((layer, x, y), ()):
                    if other == name:
                        continue
                    distance = gap(box, other_box)
                    if distance < spacing:
                        key = (name, other, layer)
                        if key not in shortfalls or distance < shortfalls[key][0]:
                            shortfalls[key] = (distance, spacing, other_box)

    # report
    for (name, other, layer), (distance, spacing, box) in sorted(shortfalls.items(), key=lambda item: item[1][0])[:options.show]:
        print(f"clock_spacing: {name} and {other} on {layer}: {distance / design.units:.3f} um apart, "
              f"the rule asks {spacing / design.units:.3f} um, at ({box[0] / design.units:.2f}, {box[1] / design.units:.2f})")
    if shortfalls:
        print(f"clock_spacing: FAIL: {len(shortfalls)} pairs of a rule net and another net closer than the rule's spacing")
        return 1
    print(f"clock_spacing: PASS: every wire drawn with a rule keeps its spacing to the wires of {net_count - 1} other nets")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckFailed, layout_data.NotUnderstood, OSError) as error:
        print(f"clock_spacing: FAIL: {error}")
        sys.exit(1)
