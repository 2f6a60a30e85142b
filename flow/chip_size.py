#!/usr/bin/env python3
"""Die and core size"""

import argparse
import math
import re
import sys

PAD_ROW_INSET = 140.0
PAD_LENGTH = 180.0
PAD_WIDTH = 80.0
PADS_PER_SIDE = 22
CORE_TO_PAD = 40.0
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

# Every pad gets an I/O filler on both sides, because some supply pads break the
# kit's rules where they abut another pad.
PAD_GAP = 1.0


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_masters(netlist):
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
    counts = {}
    with open(netlist) as verilog:
        for line in verilog:
            match = instance.match(line)
            if match:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def scan_twin(master):
    if master.startswith("sg13g2_dfrbp"):
        return "sg13g2_s" + master[len("sg13g2_"):]
    return master


def floor_to(value, step):
    return math.floor(value / step + 1e-9) * step


def ceil_to(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", action="store_true")
    parser.add_argument("lefs", nargs="+")
    args = parser.parse_args()

    # cell and macro area after scan replacement
    sizes = read_sizes(args.lefs)
    cell_area = 0.0
    macro_area = 0.0
    for master, count in read_masters(args.netlist).items():
        if master == "module" or master.startswith("sg13g2_IOPad"):
            continue
        if scan_twin(master) not in sizes:
            sys.exit(f"chip_size: no LEF size for {master}")
        width, height = sizes[scan_twin(master)]
        if master.startswith("RM_IHPSG13"):
            macro_area += count * width * height
        else:
            cell_area += count * width * height
    if cell_area == 0.0:
        sys.exit("chip_size: no standard cells found in " + args.netlist)

    # die that the pad ring needs
    pad_die = 2 * (PAD_ROW_INSET + PAD_LENGTH) + PADS_PER_SIDE * (PAD_WIDTH + PAD_GAP)

    # die that gives the target utilization
    core_edge = math.sqrt((cell_area + macro_area) / (args.utilization / 100.0))
    utilization_die = core_edge + 2 * (PAD_ROW_INSET + PAD_LENGTH + CORE_TO_PAD)

    die = math.ceil(max(pad_die, utilization_die))

    # core on the site and track grid
    inset = PAD_ROW_INSET + PAD_LENGTH + CORE_TO_PAD
    core_x = ceil_to(inset, SITE_WIDTH)
    core_y = ceil_to(inset, ROW_HEIGHT)
    core_width = floor_to(die - 2 * core_x, SITE_WIDTH)
    core_height = floor_to(die - 2 * core_y, ROW_HEIGHT)

    if args.report:
        core_area = core_width * core_height
        print(f"cell area {cell_area:.0f} um2, macro area {macro_area:.0f} um2")
        print(f"pad ring die {pad_die:.1f} um, {args.utilization:.0f}% utilization die {utilization_die:.1f} um")
        print(f"die {die} um, core {core_width:.2f} x {core_height:.2f} um, "
              f"utilization {100 * (cell_area + macro_area) / core_area:.1f}%")
    else:
        print(f"0 0 {die} {die} {core_x:.2f} {core_y:.2f} {core_x + core_width:.2f} {core_y + core_height:.2f}")


if __name__ == "__main__":
    main()
