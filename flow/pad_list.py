#!/usr/bin/env python3
# Pad list of the final layout

import argparse
import csv
import math
import re
import sys

FUNCTIONS = {
    "sg13g2_IOPadIn": "input",
    "sg13g2_IOPadOut16mA": "output",
    "sg13g2_IOPadVdd": "core supply",
    "sg13g2_IOPadVss": "core ground",
    "sg13g2_IOPadIOVdd": "I/O supply",
    "sg13g2_IOPadIOVss": "I/O ground",
}
SIDES = ("north", "east", "south", "west")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        sys.exit(f"pad list: no {name} section in the DEF")
    return match.group(1)


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def pad_nets(text):
    """Net of each instance pin named pad, from the regular and the special nets."""
    nets = {}
    for name in ("SPECIALNETS", "NETS"):
        for statement in re.split(r"\n\s*- ", section(text, name)):
            words = statement.split(None, 1)
            if len(words) < 2:
                continue
            connections = re.split(r"\s\+\s|;", words[1], maxsplit=1)[0]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                if pin == "pad":
                    nets[instance] = words[0]
    return nets


def read_pads(def_path, sizes, bond_prefix):
    with open(def_path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    # place each pad cell and bond pad by its centre
    pads = []
    bonds = []
    placement = r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)"
    for name, cell, x, y, orientation in re.findall(placement, section(text, "COMPONENTS")):
        if cell not in FUNCTIONS and not cell.startswith(bond_prefix):
            continue
        if cell not in sizes:
            sys.exit(f"pad list: no LEF size of {cell}")
        width, height = sizes[cell]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        centre = (int(x) / units + width / 2, int(y) / units + height / 2)
        if cell in FUNCTIONS:
            pads.append({"pad": name.replace("\\", ""), "cell": cell, "centre": centre})
        else:
            bonds.append({"name": name, "centre": centre})

    # give each pad cell its nearest bond pad
    nets = pad_nets(text)
    for bond in bonds:
        nearest = min(pads, key=lambda pad: math.dist(pad["centre"], bond["centre"]))
        if "bond" in nearest:
            sys.exit(f"pad list: pad {nearest['pad']} has two bond pads, {nearest['bond']} and {bond['name']}")
        if bond["name"] not in nets:
            sys.exit(f"pad list: bond pad {bond['name']} is on no net")
        nearest["bond"] = bond["name"]
        nearest["signal"] = nets[bond["name"]].replace("\\", "")
        nearest["bond_centre"] = bond["centre"]
    for pad in pads:
        if "bond" not in pad:
            sys.exit(f"pad list: pad {pad['pad']} has no bond pad")

        # take the side of the nearest die edge
        x, y = pad["bond_centre"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        pad["side"] = min(distances, key=distances.get)
    return pads


def main():
    parser = argparse.ArgumentParser(description="Pad list of a chip DEF, in ring order with bond pad centres")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the pad and bond pad sizes (repeatable)")
    parser.add_argument("--bond-prefix", default="bondpad_")
    parser.add_argument("--pads", type=int, default=83)
    arguments = parser.parse_args()

    # read the pads from the DEF
    print(f"pad list: reading {arguments.def_file}")
    pads = read_pads(arguments.def_file, macro_sizes(arguments.lef), arguments.bond_prefix)
    if len(pads) != arguments.pads:
        sys.exit(f"pad list: {len(pads)} pads in {arguments.def_file}, {arguments.pads} expected")

    # number them clockwise from the northwest corner
    order = {
        "north": lambda pad: pad["bond_centre"][0],
        "east": lambda pad: -pad["bond_centre"][1],
        "south": lambda pad: -pad["bond_centre"][0],
        "west": lambda pad: pad["bond_centre"][1],
    }
    with open(arguments.output, "w", newline="") as handle:
        table = csv.writer(handle)
        table.writerow(["number", "side", "side_order", "pad", "cell", "function", "signal", "bond_x_um", "bond_y_um"])
        number = 1
        for side in SIDES:
            members = sorted((pad for pad in pads if pad["side"] == side), key=order[side])
            for side_order, pad in enumerate(members, start=1):
                x, y = pad["bond_centre"]
                table.writerow([number, side, side_order, pad["pad"], pad["cell"], FUNCTIONS[pad["cell"]], pad["signal"], f"{x:.3f}", f"{y:.3f}"])
                number += 1
            print(f"pad list: {side} {len(members)} pads")
    print(f"pad list: {len(pads)} pads written to {arguments.output}")


if __name__ == "__main__":
    main()
