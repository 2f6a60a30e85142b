#!/usr/bin/env python3
"""Pad list of the final layout, in ring order."""

import argparse
import re
import sys


def read_pads(def_path):
    with open(def_path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    width = (int(die.group(3)) - int(die.group(1))) / units
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    pads = []
    for name, cell, x, y in re.findall(r"- (\S+) (sg13g2_IOPad\w+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
        x_um = int(x) / units
        y_um = int(y) / units
        distances = {"west": x_um, "east": width - x_um, "south": y_um, "north": width - y_um}
        side = min(distances, key=distances.get)
        pads.append((side, x_um, y_um, name.replace("\\", ""), cell))
    return pads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    arguments = parser.parse_args()

    # read the pads from the DEF
    pads = read_pads(arguments.def_file)
    if len(pads) != 83:
        sys.exit(f"pad list: {len(pads)} pads in {arguments.def_file}, 83 expected")

    # order them clockwise from the northwest corner
    order = {"north": lambda pad: pad[1], "east": lambda pad: -pad[2], "south": lambda pad: -pad[1], "west": lambda pad: pad[2]}
    with open(arguments.output, "w") as out:
        out.write("position,side,instance,cell,x_um,y_um\n")
        position = 1
        for side in ("north", "east", "south", "west"):
            for pad in sorted((pad for pad in pads if pad[0] == side), key=order[side]):
                out.write(f"{position},{side},{pad[3]},{pad[4]},{pad[1]:.2f},{pad[2]:.2f}\n")
                position += 1
    print(f"pad list: {len(pads)} pads written to {arguments.output}")


if __name__ == "__main__":
    main()
