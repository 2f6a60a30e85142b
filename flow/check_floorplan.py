#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import math
import re
import sys

TARGET_UTILIZATION = 53.0
PADS_PER_SIDE = {"west": 22, "south": 22, "east": 22, "north": 17}
SUPPLIES_PER_SIDE = {
    "west": {"Vdd": 1, "Vss": 1, "IOVdd": 1, "IOVss": 1},
    "south": {"Vdd": 1, "Vss": 1, "IOVdd": 1, "IOVss": 1},
    "east": {"Vdd": 1, "Vss": 1, "IOVdd": 1, "IOVss": 1},
    "north": {"Vdd": 3, "Vss": 3, "IOVdd": 1, "IOVss": 1},
}
PIN_SIDES = [
    (r"^p1_", "west"),
    (r"^p2_", "south"),
    (r"^p3_", "east"),
    (r"^(core_clk|lane_clk|rst_n|test_mode|scan_enable|spi_\w+)$", "north"),
]
MIN_DIE = 2400.0
CORE_TO_PAD = 40.0
MACRO_CHANNEL = 40.0
ROUTING_LAYERS = ("Metal1", "Metal5")
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}

# The floorplan's macro table: unit, orientation and the lower left corner in the core, from the
# core's width and height, the macro's footprint and the floorplan's coordinates for a core of
# 1,600 um, which scale with the core.
PLAN_EDGE = 1600.0
MACRO_TABLE = [
    (r"g_port\[1\]\.u_retry_buffer\.", "R90", lambda cw, ch, w, h, s: (0.0, 240.0 * s)),
    (r"g_port\[1\]\.u_rx_buffer\.", "R0", lambda cw, ch, w, h, s: (0.0, 1100.0 * s)),
    (r"g_port\[2\]\.u_retry_buffer\.", "MX", lambda cw, ch, w, h, s: ((cw - w) / 2.0, 0.0)),
    (r"g_port\[2\]\.u_rx_buffer\.", "R0", lambda cw, ch, w, h, s: ((cw - w) / 2.0, 450.0 * s)),
    (r"g_port\[3\]\.u_retry_buffer\.", "R270", lambda cw, ch, w, h, s: (cw - w, 240.0 * s)),
    (r"g_port\[3\]\.u_rx_buffer\.", "R0", lambda cw, ch, w, h, s: (cw - w, 1100.0 * s)),
    (r"u_route_table\.", "R0", lambda cw, ch, w, h, s: ((cw - w) / 2.0, ch - h)),
]
DEF_ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
              "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}

failures = []


def check(condition, message):
    print(("ok      " if condition else "FAILED  ") + message)
    if not condition:
        failures.append(message)


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": (0.0, 0.0)}
                elif name and words[:1] == ["CLASS"] and len(words) >= 2:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return macros


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def def_sections(path):
    with open(path) as def_file:
        text = def_file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    sections = {}
    for name in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        sections[name] = match.group(1) if match else ""
    rows = [(float(x) / units, float(y) / units, int(count), float(step) / units)
            for x, y, count, step in re.findall(
                r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    return units, die, sections, rows


def footprint(size, orientation):
    width, height = size
    if orientation in ("R90", "R270", "MX90", "MY90"):
        return height, width
    return width, height


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def side_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def supply_segments(specialnets, units):
    segments = {}
    for entry in specialnets.split(";"):
        name = re.match(r"\s*- (\S+)", entry)
        if not name:
            continue
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW) (TopMetal[12]) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)",
                entry):
            half = float(width) / 2.0
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            xs = sorted((float(x0), float(x1)))
            ys = sorted((float(y0), float(y1)))
            if xs[0] == xs[1]:
                box = (xs[0] - half, ys[0], xs[1] + half, ys[1])
            else:
                box = (xs[0], ys[0] - half, xs[1], ys[1] + half)
            segments.setdefault(name.group(1), []).append(tuple(v / units for v in box))
    return segments


def pad_side(box, core):
    if box[2] <= core[0]:
        return "west"
    if box[0] >= core[2]:
        return "east"
    if box[3] <= core[1]:
        return "south"
    return "north"


def joins_ring(box, side, segments):
    # A strap overlaps the pad and runs at least 20 um past its core-facing edge.
    reach = 20.0
    for segment in segments:
        if not overlaps(segment, box):
            continue
        if side == "west" and segment[2] >= box[2] + reach:
            return True
        if side == "east" and segment[0] <= box[0] - reach:
            return True
        if side == "south" and segment[3] >= box[3] + reach:
            return True
        if side == "north" and segment[1] <= box[1] - reach:
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--stage", choices=("floorplan", "place"), default="place")
    parser.add_argument("lefs", nargs="+")
    args = parser.parse_args()

    print(f"checking {args.def_file} against the floorplan targets")
    lef = read_lef(args.lefs)
    units, die, sections, rows = def_sections(args.def_file)

    # components
    components = []
    for entry in sections["COMPONENTS"].split(";"):
        match = re.match(r"\s*- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if master not in lef:
            check(False, f"component {name} has master {master} without LEF")
            continue
        component = {"name": name.replace("\\", ""), "master": master,
                     "class": lef[master]["class"], "placed": bool(place)}
        if place:
            orientation = DEF_ORIENT[place.group(4)]
            width, height = footprint(lef[master]["size"], orientation)
            x = float(place.group(2)) / units
            y = float(place.group(3)) / units
            component.update(orientation=orientation, box=(x, y, x + width, y + height),
                             raw=(int(place.group(2)), int(place.group(3))))
        components.append(component)

    # die and core
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    check(abs(die_width - die_height) < 0.01, f"die is square, {die_width:.1f} x {die_height:.1f} um")
    check(die_width >= MIN_DIE, f"die edge {die_width:.1f} um is at least {MIN_DIE:.0f} um")
    check(bool(rows), "placement rows exist")
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + 3.78)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    print(f"        core x {core[0]:.2f} to {core[2]:.2f}, y {core[1]:.2f} to {core[3]:.2f} um")
    pads = [c for c in components if c["master"].startswith("sg13g2_IOPad")]
    pad_inner = {"west": max(c["box"][2] for c in pads if side_of(*c["box"][:2], die) == "west"),
                 "east": min(c["box"][0] for c in pads if side_of(c["box"][2], c["box"][1], die) == "east"),
                 "south": max(c["box"][3] for c in pads if side_of(*c["box"][:2], die) == "south"),
                 "north": min(c["box"][1] for c in pads if side_of(c["box"][0], c["box"][3], die) == "north")}
    gaps = [core[0] - pad_inner["west"], pad_inner["east"] - core[2],
            core[1] - pad_inner["south"], pad_inner["north"] - core[3]]
    check(min(gaps) >= CORE_TO_PAD, f"core stands at least {CORE_TO_PAD:.0f} um from the pads "
          f"(closest {min(gaps):.1f} um)")

    # utilization
    cell_area = 0.0
    macro_area = 0.0
    for component in components:
        width, height = lef[component["master"]]["size"]
        if component["class"].startswith("BLOCK"):
            macro_area += width * height
        elif component["class"] == "CORE" and not re.match(r"sg13g2_(fill|decap)", component["master"]):
            cell_area += width * height
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    pad_die = 2 * (140.0 + 180.0) + max(PADS_PER_SIDE.values()) * 81.0
    pad_limited = die_width <= pad_die + 1.0
    print(f"        cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"utilization {utilization:.1f}%, pad ring needs a die of {pad_die:.0f} um")
    check(utilization <= TARGET_UTILIZATION + 8.0,
          f"utilization {utilization:.1f}% is not far above {TARGET_UTILIZATION:.0f}%")
    check(pad_limited or utilization >= TARGET_UTILIZATION - 8.0,
          f"utilization {utilization:.1f}% is near {TARGET_UTILIZATION:.0f}% unless the pad ring sets the die")

    # pads per side
    for side, count in PADS_PER_SIDE.items():
        on_side = [c for c in pads if side_of((c["box"][0] + c["box"][2]) / 2,
                                              (c["box"][1] + c["box"][3]) / 2, die) == side]
        check(len(on_side) == count, f"{len(on_side)} pads on the {side} side, {count} expected")
        for kind, expected in SUPPLIES_PER_SIDE[side].items():
            found = sum(1 for c in on_side if c["master"] == "sg13g2_IOPad" + kind)
            check(found == expected, f"{found} {kind} pads on the {side} side, {expected} expected")

    # supply pads joined to the core ring
    feeds = supply_segments(sections["SPECIALNETS"], units)
    unfed = []
    for pad in pads:
        net = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS"}.get(pad["master"])
        if net and not joins_ring(pad["box"], pad_side(pad["box"], core), feeds.get(net, [])):
            unfed.append(pad["name"])
    check(not unfed, "every core supply pad has a strap toward the ring"
          + (": " + ", ".join(unfed) if unfed else ""))

    # chip pins by side
    wrong_side = []
    pin_count = 0
    for entry in sections["PINS"].split(";"):
        match = re.match(r"\s*- (\S+) \+ NET (\S+)(.*)", entry, re.S)
        if not match or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        name = match.group(1)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        pin_count += 1
        side = side_of(float(place.group(2)) / units, float(place.group(3)) / units, die) if place else "none"
        expected = next((s for pattern, s in PIN_SIDES if re.match(pattern, name)), None)
        if side != expected:
            wrong_side.append(f"{name} on {side}")
    check(pin_count == 63, f"{pin_count} signal pins, 63 expected")
    check(not wrong_side, "signal pins on their sides" + (": " + ", ".join(wrong_side[:5]) if wrong_side else ""))

    # macros per the floorplan's table
    macros = [c for c in components if c["class"].startswith("BLOCK")]
    check(len(macros) == len(MACRO_TABLE), f"{len(macros)} SRAMs, {len(MACRO_TABLE)} expected")
    scale = core_height / PLAN_EDGE
    tolerance = 0.01 * core_width
    for pattern, orientation, rule in MACRO_TABLE:
        found = [m for m in macros if re.search(pattern, m["name"])]
        if len(found) != 1:
            check(False, f"one SRAM matches {pattern}, found {len(found)}")
            continue
        macro = found[0]
        width = macro["box"][2] - macro["box"][0]
        height = macro["box"][3] - macro["box"][1]
        want_x, want_y = rule(core_width, core_height, width, height, scale)
        got_x = macro["box"][0] - core[0]
        got_y = macro["box"][1] - core[1]
        check(macro["orientation"] == orientation,
              f"{macro['name']} is {macro['orientation']}, {orientation} expected")
        check(abs(got_x - want_x) <= tolerance and abs(got_y - want_y) <= tolerance,
              f"{macro['name']} at ({got_x:.1f}, {got_y:.1f}) in the core, floorplan ({want_x:.1f}, {want_y:.1f})")
        check(all(v % 5 == 0 for v in macro["raw"]), f"{macro['name']} on the manufacturing grid")
    narrowest = (math.inf, "", "")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            gap_x = max(second["box"][0] - first["box"][2], first["box"][0] - second["box"][2])
            gap_y = max(second["box"][1] - first["box"][3], first["box"][1] - second["box"][3])
            narrowest = min(narrowest, (max(gap_x, gap_y), first["name"], second["name"]))
    check(narrowest[0] >= MACRO_CHANNEL, f"narrowest channel {narrowest[0]:.1f} um, between "
          f"{narrowest[1]} and {narrowest[2]}")

    # keep-out
    edge = core_width / 5.0
    keepout = (core[2] - edge, core[3] - edge, core[2], core[3])
    print(f"        keep-out x {keepout[0]:.1f} to {keepout[2]:.1f}, y {keepout[1]:.1f} to {keepout[3]:.1f} um")
    inside = [c["name"] for c in components if c.get("box") and overlaps(c["box"], keepout)]
    check(not inside, "no cell in the keep-out" + (": " + ", ".join(inside[:5]) if inside else ""))
    blocked = set()
    hard_placement = False
    for entry in sections["BLOCKAGES"].split(";"):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not rect:
            continue
        box = tuple(float(v) / units for v in rect.groups())
        covers = box[0] <= keepout[0] + 0.01 and box[1] <= keepout[1] + 0.01 \
            and box[2] >= keepout[2] - 0.01 and box[3] >= keepout[3] - 0.01
        layer = re.search(r"- LAYER (\S+)", entry)
        if layer and covers:
            blocked.add(layer.group(1))
        if "PLACEMENT" in entry and "SOFT" not in entry and "PARTIAL" not in entry and covers:
            hard_placement = True
    check(hard_placement, "a placement blockage covers the keep-out")
    check(SIGNAL_LAYERS <= blocked, "routing blockages on Metal1 to Metal5 cover the keep-out"
          + ("" if SIGNAL_LAYERS <= blocked else ", missing " + " ".join(sorted(SIGNAL_LAYERS - blocked))))
    wires_inside = 0
    high_wires = 0
    for entry in sections["NETS"].split(";"):
        for layer, points in re.findall(r"(?:ROUTED|NEW) (\S+)((?: \( [-\d* ]+\)| \S+)*)", entry):
            if layer not in SIGNAL_LAYERS:
                high_wires += 1
            for x, y in re.findall(r"\( (-?\d+) (-?\d+)", points):
                px, py = float(x) / units, float(y) / units
                if keepout[0] < px < keepout[2] and keepout[1] < py < keepout[3]:
                    wires_inside += 1
    check(wires_inside == 0, f"{wires_inside} signal wire points in the keep-out")
    check(high_wires == 0, f"{high_wires} signal wires above Metal5")

    # scan flops
    masters = [c["master"] for c in components]
    plain = sum(1 for m in masters if re.match(r"sg13g2_df", m))
    scan = sum(1 for m in masters if re.match(r"sg13g2_sdf", m))
    check(plain == 0 and scan > 0, f"{scan} scan flops and {plain} flops without scan")

    # unplaced cells after placement
    if args.stage == "place":
        unplaced = [c["name"] for c in components if not c["placed"]]
        check(not unplaced, f"{len(unplaced)} unplaced components")

    # routing layers in the settings
    settings = read_settings(args.config)
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    check(layers == ROUTING_LAYERS, f"routing layers {layers[0]} to {layers[1]} in the settings")

    print(f"{len(failures)} failed" if failures else "floorplan check passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
