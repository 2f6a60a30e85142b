#!/usr/bin/env python3
"""Held routing of the functional ECO: DEF steps around the router.

The router re-wires released nets beside new wires although none of their pins changed. To keep
them, the layout is routed once more in a scratch session in which every released net whose pins
did not change carries its released wiring as special wiring, which the router cannot move, and
only the nets that the ECO added or changed are routed. Two steps of that stage are text steps on
DEF files, done here:

  scratch  the repaired layout with the released wiring on every unchanged net and no wiring on
           the changed ones, the list of the held nets, the segments of held nets drawn with a
           non-default rule (the clock tree's), whose spacing the router must keep, and a short
           summary;
  splice   the routed scratch layout with the repaired layout's special nets and the released
           wiring of the held nets, the DEF that the final stage reads.

A net is held when the released layout has a net of that name with the same pins (cell and pin
names, in any order). All others (new nets and nets whose pins changed) are routed.
"""

import argparse
import re
import sys

PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
WIRING = re.compile(r"^\s*\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b")


class Def:
    """A DEF file split into the text before NETS, the net entries in order, and the text after."""

    def __init__(self, path):
        self.path = path
        with open(path) as file:
            lines = file.readlines()
        start = next((i for i, line in enumerate(lines) if re.match(r"^NETS\s+\d+\s*;", line)), None)
        end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
        if start is None or end is None or end < start:
            sys.exit(f"eco1_hold: {path} has no NETS section")
        self.head = lines[:start]
        self.tail = lines[end:]
        self.names = []
        self.entries = {}
        entry = None
        for number, line in enumerate(lines[start + 1:end], start + 2):
            if entry is None:
                match = re.match(r"^\s*-\s+(\S+)", line)
                if not match:
                    sys.exit(f"eco1_hold: {path} line {number}: no net starts here: {line.strip()[:60]}")
                name = match.group(1)
                if name in self.entries:
                    sys.exit(f"eco1_hold: {path} line {number}: net {name} twice")
                entry = [line]
                self.names.append(name)
                self.entries[name] = entry
            else:
                entry.append(line)
            if line.rstrip().endswith(";"):
                entry = None
        if entry is not None:
            sys.exit(f"eco1_hold: {path}: the last net entry has no end")
        declared = int(lines[start].split()[1])
        if declared != len(self.names):
            sys.exit(f"eco1_hold: {path} declares {declared} nets and holds {len(self.names)}")

    def section(self, keyword):
        """Return the lines of a section before NETS, from its keyword line to its END line."""
        begin = next((i for i, line in enumerate(self.head) if line.startswith(keyword + " ")), None)
        end = next((i for i, line in enumerate(self.head) if line.startswith("END " + keyword)), None)
        if begin is None or end is None:
            sys.exit(f"eco1_hold: {self.path} has no {keyword} section")
        return begin, end

    def write(self, path, names, entries):
        with open(path, "w") as file:
            file.writelines(self.head_out if hasattr(self, "head_out") else self.head)
            file.write(f"NETS {len(names)} ;\n")
            for name in names:
                file.writelines(entries[name])
            file.writelines(self.tail)


def header(entry):
    """Return the lines of a net entry before its wiring, ended with ' ;'."""
    lines = []
    for line in entry:
        if WIRING.match(line):
            break
        lines.append(line)
    text = "".join(lines).rstrip()
    if not text.endswith(";"):
        text += " ;"
    return [text + "\n"]


def plain(name):
    """Return a net name without the escapes of its brackets, as router reports give it or not."""
    return name.replace("\\[", "[").replace("\\]", "]")


def pins(entry):
    """Return the set of (cell, pin) pairs of a net entry."""
    text = "".join(header(entry))
    # attributes start with '+', the connections come before them
    connections = re.split(r"\s\+\s", text, maxsplit=1)[0]
    return frozenset(PIN.findall(connections))


def components(layout):
    """Return the names of the cells of a layout."""
    begin, end = layout.section("COMPONENTS")
    return {match.group(1) for line in layout.head[begin + 1:end]
            for match in [re.match(r"^\s*-\s+(\S+)", line)] if match}


def held_nets(start, base):
    """Return the base's nets whose pins equal the released net of the same name."""
    return [name for name in base.names
            if name in start.entries and pins(start.entries[name]) == pins(base.entries[name])]


def rules(layout):
    """Return the non-default rules of a layout as {rule: {layer: (width, spacing)}}; a layout
    without rules has no NONDEFAULTRULES section."""
    if not any(line.startswith("NONDEFAULTRULES ") for line in layout.head):
        return {}
    begin, end = layout.section("NONDEFAULTRULES")
    found = {}
    rule = None
    for line in layout.head[begin + 1:end]:
        match = re.match(r"^\s*-\s+(\S+)", line)
        if match:
            rule = found.setdefault(match.group(1), {})
            continue
        match = re.search(r"\+\s+LAYER\s+(\S+)\s+WIDTH\s+(\d+)(?:\s+SPACING\s+(\d+))?", line)
        if match and rule is not None and match.group(3):
            rule[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return found


def rule_segments(entry, rule):
    """Return the wire segments of a net entry drawn with its non-default rule, as
    (layer, x1, y1, x2, y2, width, spacing). Taper pieces, which meet pins at the default width and
    spacing, and patches are left out."""
    first = next((number for number, line in enumerate(entry) if WIRING.match(line)), len(entry))
    text = " ".join(line.strip() for line in entry[first:])
    tokens = re.findall(r"\(|\)|[^\s()]+", text)
    segments = []
    layer = None
    taper = True
    point = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = tokens[index + 1]
            taper = tokens[index + 2] in ("TAPER", "TAPERRULE")
            point = None
            index += 1
            if tokens[index + 1] == "TAPER":
                index += 1
            elif tokens[index + 1] == "TAPERRULE":
                index += 2
        elif token == "RECT" or token == "VIRTUAL":
            # a patch or a virtual point ends the path's plain segments
            layer = None
            index = tokens.index(")", index)
        elif token == "(" and layer is not None:
            values = tokens[index + 1:tokens.index(")", index)]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None and not taper and layer in rule and (x, y) != point:
                width, spacing = rule[layer]
                segments.append((layer, min(point[0], x), min(point[1], y), max(point[0], x), max(point[1], y),
                                 width, spacing))
            point = (x, y)
            index = tokens.index(")", index)
        elif re.match(r"^[A-Za-z_]", token) and point is not None and token not in ("MASK", "STYLE"):
            # a via ViaN moves the path between MetalN and MetalN+1; stop at any other
            match = re.match(r"^Via(\d+)_", token)
            pair = [f"Metal{match.group(1)}", f"Metal{int(match.group(1)) + 1}"] if match else []
            layer = pair[1 - pair.index(layer)] if layer in pair else None
        index += 1
    return segments


def spacing_list(start, held, path):
    """Write the rule segments of the held nets that carry a non-default rule."""
    found = rules(start)
    count = 0
    nets = 0
    with open(path, "w") as file:
        for name in held:
            match = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", "".join(header(start.entries[name])))
            if not match:
                continue
            if match.group(1) not in found:
                sys.exit(f"eco1_hold: net {name} names rule {match.group(1)}, which {start.path} lacks")
            nets += 1
            for segment in rule_segments(start.entries[name], found[match.group(1)]):
                file.write(" ".join(str(value) for value in (name,) + segment) + "\n")
                count += 1
    return nets, count


def scratch(arguments):
    start = Def(arguments.start)
    base = Def(arguments.base)
    free = set()
    if arguments.free:
        with open(arguments.free) as file:
            free = {plain(line.strip()) for line in file if line.strip() and not line.startswith("#")}
    held = [name for name in held_nets(start, base) if plain(name) not in free]
    held_set = set(held)
    entries = {}
    for name in base.names:
        if name in held_set:
            entries[name] = start.entries[name]
        else:
            entries[name] = base.entries[name] if arguments.keep_wiring else header(base.entries[name])
    base.write(arguments.output, base.names, entries)
    with open(arguments.held, "w") as file:
        file.write("".join(name + "\n" for name in held))
    rule_nets, rule_segments_count = spacing_list(start, held, arguments.spacing)
    new = sum(1 for name in base.names if name not in start.entries)
    removed = sum(1 for name in start.names if name not in base.entries)
    rewired = sum(1 for name in held
                  if "".join(start.entries[name]) != "".join(base.entries[name]))
    lines = [
        f"{'nets of the repaired layout':40s} {len(base.names)}",
        f"{'nets held with their released wiring':40s} {len(held)}",
        f"{'  of them re-wired in the repaired one':40s} {rewired}",
        f"{'held nets with a non-default rule':40s} {rule_nets}",
        f"{'  their segments kept apart':40s} {rule_segments_count}",
        f"{'nets freed by list':40s} {len(free)}",
        f"{'nets to route':40s} {len(base.names) - len(held)}",
        f"{'  of them new':40s} {new}",
        f"{'released nets removed':40s} {removed}",
    ]
    with open(arguments.summary, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))


SEGMENT = re.compile(r"(?:ROUTED|NEW|FIXED)\s+(\S+)\s+\(\s*(\S+)\s+(\S+)[^)]*\)(?:\s+\(\s*(\S+)\s+(\S+)[^)]*\))?")


def near_nets(start, names, boxes, layers, reach):
    """Return the nets among names with a released wire or via on one of the layers within reach
    (database units) of a marker box. A wire counts with 150 units on each side, about half its
    width; a via as a point with the same margin."""
    near = set()
    grown = [(x1 - reach, y1 - reach, x2 + reach, y2 + reach) for x1, y1, x2, y2 in boxes]
    for name in names:
        for line in start.entries[name]:
            match = SEGMENT.search(line)
            if not match or match.group(1) not in layers:
                continue
            x1, y1 = float(match.group(2)), float(match.group(3))
            x2 = x1 if match.group(4) in (None, "*") else float(match.group(4))
            y2 = y1 if match.group(5) in (None, "*") else float(match.group(5))
            low_x, high_x = min(x1, x2) - 150, max(x1, x2) + 150
            low_y, high_y = min(y1, y2) - 150, max(y1, y2) + 150
            if any(low_x <= bx2 and high_x >= bx1 and low_y <= by2 and high_y >= by1
                   for bx1, by1, bx2, by2 in grown):
                near.add(name)
                break
    return near


def free(arguments):
    """Add held nets to the list of nets to route: those that the router's markers name, or, where
    the markers name none, those whose released wiring lies near a marker."""
    with open(arguments.held) as file:
        held = {plain(line.strip()): line.strip() for line in file if line.strip()}
    listed = []
    try:
        with open(arguments.free) as file:
            listed = [line.strip() for line in file if line.strip() and not line.startswith("#")]
    except FileNotFoundError:
        pass
    with open(arguments.markers) as file:
        text = file.read()
    markers = re.findall(r"^violation type: .*\n\s*srcs: (.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - "
                         r"\(([-0-9.]+), ([-0-9.]+)\)", text, re.M)
    if len(markers) != text.count("violation type:"):
        sys.exit(f"eco1_hold: {arguments.markers} has markers without sources or boxes")
    named = set()
    for sources, *_ in markers:
        for source in sources.split():
            kind, _, name = source.partition(":")
            if kind == "net" and plain(name) in held:
                named.add(held[plain(name)])
    how = "name"
    if markers and not named:
        start = Def(arguments.start)
        boxes = [tuple(float(value) * arguments.dbu for value in box) for _, *box in markers]
        named = near_nets(start, sorted(held.values()), boxes, arguments.layers.split(","),
                          arguments.reach * arguments.dbu)
        how = f"lie within {arguments.reach} um of"
    added = sorted(named - set(listed))
    with open(arguments.free, "w") as file:
        file.write("".join(name + "\n" for name in listed + added))
    print(f"eco1_hold: {len(named)} held nets {how} the {len(markers)} markers, {len(added)} of them new "
          f"to the list, which now has {len(listed) + len(added)}")


def route_report(path):
    """Return the figures of the held routing's report, or stop if one is missing."""
    figures = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"^(router markers|antenna violations|all nets routed)\s+(\S+)\s*$", line)
            if match:
                figures[match.group(1)] = match.group(2)
    if len(figures) != 3:
        sys.exit(f"eco1_hold: {path} lacks some of the router markers, antenna violations and open nets")
    return figures


def splice(arguments):
    figures = route_report(arguments.report)
    if figures["router markers"] != "0" or figures["antenna violations"] != "0" or figures["all nets routed"] != "yes":
        sys.exit(f"eco1_hold: the held routing is not clean: {figures}")
    start = Def(arguments.start)
    base = Def(arguments.base)
    routed = Def(arguments.routed)
    with open(arguments.held) as file:
        held = [line.strip() for line in file if line.strip()]
    held_set = set(held)
    # the routed scratch layout holds only the routed nets as nets
    missing = [name for name in base.names if name not in held_set and name not in routed.entries]
    if missing:
        sys.exit(f"eco1_hold: {len(missing)} routed nets are not in {arguments.routed}, such as {missing[0]}")
    # held nets come back from the router as nets without wiring
    stray = [name for name in routed.entries
             if name in held_set and any(WIRING.match(line) for line in routed.entries[name])]
    if stray:
        sys.exit(f"eco1_hold: {len(stray)} held nets have wiring in {arguments.routed}, such as {stray[0]}")
    for name in held:
        if name not in base.entries or name not in start.entries:
            sys.exit(f"eco1_hold: held net {name} is not in both layouts")
        if pins(start.entries[name]) != pins(base.entries[name]):
            sys.exit(f"eco1_hold: held net {name} changed its pins")
    # the router may add antenna diodes: their pins are the only ones that a routed net may gain
    added = components(routed) - components(base)
    entries = {}
    for name in base.names:
        entries[name] = start.entries[name] if name in held_set else routed.entries[name]
        if name not in held_set:
            routed_pins = {pin for pin in pins(routed.entries[name]) if pin[0] not in added}
            if routed_pins != pins(base.entries[name]):
                sys.exit(f"eco1_hold: routed net {name} has other pins than in the repaired layout")
    # special nets and everything else before NETS from the repaired layout, components from the
    # routed one (the router may add diodes)
    special_begin, special_end = base.section("SPECIALNETS")
    routed_begin, routed_end = routed.section("SPECIALNETS")
    routed.head_out = (routed.head[:routed_begin] + base.head[special_begin:special_end + 1]
                       + routed.head[routed_end + 1:])
    routed.write(arguments.output, base.names, entries)
    print(f"eco1_hold: {len(held)} nets with released wiring, {len(base.names) - len(held)} routed, "
          f"{len(added)} cells added by the router, written to {arguments.output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    steps = parser.add_subparsers(dest="step", required=True)
    one = steps.add_parser("scratch", help="write the scratch layout and the list of held nets")
    one.add_argument("--start", required=True, help="released final DEF")
    one.add_argument("--base", required=True, help="repaired ECO DEF")
    one.add_argument("--free", help="file of held nets to route all the same, one a line")
    one.add_argument("--keep-wiring", action="store_true",
                     help="start the routed nets from their wiring in the repaired layout")
    one.add_argument("--output", required=True)
    one.add_argument("--held", required=True, help="list of held nets to write")
    one.add_argument("--summary", required=True)
    one.add_argument("--spacing", required=True,
                     help="list to write of the held nets' segments drawn with a non-default rule")
    one.set_defaults(run=scratch)
    two = steps.add_parser("splice", help="join the routed nets and the released wiring")
    two.add_argument("--start", required=True, help="released final DEF")
    two.add_argument("--base", required=True, help="repaired ECO DEF")
    two.add_argument("--routed", required=True, help="routed scratch DEF")
    two.add_argument("--held", required=True, help="list of held nets")
    two.add_argument("--report", required=True, help="report of the held routing")
    two.add_argument("--output", required=True)
    two.set_defaults(run=splice)
    three = steps.add_parser("free", help="route the held nets that router markers name")
    three.add_argument("--markers", required=True, help="marker report of the held routing")
    three.add_argument("--held", required=True, help="list of held nets")
    three.add_argument("--free", required=True, help="list of nets to route, extended in place")
    three.add_argument("--start", required=True, help="released final DEF")
    three.add_argument("--reach", type=float, default=1.0, help="distance from a marker, um")
    three.add_argument("--layers", default="Metal1,Metal2", help="layers of the held wiring to look at")
    three.add_argument("--dbu", type=int, default=1000, help="database units per micron of the DEF")
    three.set_defaults(run=free)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
