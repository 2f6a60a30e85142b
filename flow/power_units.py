#!/usr/bin/env python3
# Power by unit and register bank

import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
INDEX = re.compile(r"\[\d+\]")
FLIP_FLOP = re.compile(r"^sg13g2_s?df")
CLOCK_TREE = re.compile(r"(^|_)clkbuf_|^core_clock_entry$|^gated_clock_buffer\d+$")
SCAN = re.compile(r"^scan_(lockup|out)_")
TOLERANCE = 0.001
SRAM_NOTE = "estimate: the SRAM Liberty has scalar power values, not tables"


def fail(message):
    print(f"power_units: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def strip_indexes(name):
    return INDEX.sub("", name)


def unit_of(instance, cell):
    if cell.startswith(("sg13g2_IOPad", "sg13g2_Filler", "bondpad")):
        return "unit", "pads"
    if cell.startswith("RM_IHPSG13"):
        return "sram", strip_indexes(instance)
    if CLOCK_TREE.search(instance):
        return "unit", "clock tree"
    if SCAN.match(instance):
        return "unit", "scan chains"
    parts = strip_indexes(instance.split("$")[0]).split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        depth = 3 if parts[1] == "g_port" else 2
        return "unit", ".".join(parts[:depth])
    return "unit", "unattributed logic"


def read_report(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    try:
        with open(path) as file:
            figures = json.load(file)["figures"]
        return {key: float(figures[key]) for key in ("power_mw", "pad_power_mw")}, figures
    except (ValueError, KeyError, TypeError) as error:
        fail(f"cannot read power_mw and pad_power_mw from {path}: {error}")


def read_instances(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    rows = []
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path}: header {header} is not {HEADER}")
        for number, line in enumerate(file, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                fail(f"{path}:{number}: {len(fields)} fields, {len(HEADER)} expected")
            try:
                watts = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: a power figure is not a number")
            if not all(math.isfinite(value) for value in watts):
                fail(f"{path}:{number}: a power figure is not finite")
            rows.append((fields[0], fields[1], *watts))
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_duty(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    duty = {}
    with open(path) as file:
        lines = [line.rstrip("\n") for line in file if not line.startswith("#")]
    if not lines or lines[0].split("\t")[:6] != ["bank", "clock", "copies", "bits", "duty", "bit_duty"]:
        fail(f"{path}: not a duty table")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            duty[fields[0]] = (fields[1], float(fields[4]), float(fields[5]))
        except (IndexError, ValueError):
            fail(f"{path}: row {number} does not parse")
    return duty


def shown(path):
    # name files in the repository by their relative path
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    relative = os.path.relpath(os.path.abspath(path), root)
    return os.path.abspath(path) if relative.startswith("..") else relative


class Sum:
    def __init__(self):
        self.flip_flops = 0
        self.internal = self.switching = self.leakage = self.total = 0.0

    def add(self, is_flip_flop, internal, switching, leakage, total):
        self.flip_flops += is_flip_flop
        self.internal += internal
        self.switching += switching
        self.leakage += leakage
        self.total += total


def main():
    parser = argparse.ArgumentParser(description="Sum a sign-off run's power by unit and by register bank.")
    parser.add_argument("run", help="sign-off run folder (power/instances.tsv and report.json)")
    parser.add_argument("--duty", help="bank duty table from enable_duty.py")
    parser.add_argument("--out", required=True, help="table to write")
    args = parser.parse_args()

    # read the run
    report_path = os.path.join(args.run, "report.json")
    instances_path = os.path.join(args.run, "power", "instances.tsv")
    report, figures = read_report(report_path)
    rows = read_instances(instances_path)
    duty = read_duty(args.duty) if args.duty else {}
    print(f"power_units: {len(rows)} instances from {instances_path}", flush=True)

    # sum by unit and by bank
    units = defaultdict(Sum)
    banks = defaultdict(Sum)
    chip = Sum()
    for instance, cell, internal, switching, leakage, total in rows:
        is_flip_flop = bool(FLIP_FLOP.match(cell))
        units[unit_of(instance, cell)].add(is_flip_flop, internal, switching, leakage, total)
        chip.add(is_flip_flop, internal, switching, leakage, total)
        if is_flip_flop:
            banks[strip_indexes(instance.split("$")[0])].add(True, internal, switching, leakage, total)

    # check the totals against the run
    chip_mw = chip.total * 1e3
    pads_mw = units[("unit", "pads")].total * 1e3
    core_mw = report["power_mw"] - report["pad_power_mw"]
    error = abs(chip_mw - report["power_mw"]) / report["power_mw"]
    print(f"power_units: sum {chip_mw:.3f} mW, report power_mw {report['power_mw']:.3f} mW, "
          f"off by {100 * error:.4f}%", flush=True)
    print(f"power_units: pads {pads_mw:.3f} mW, report pad_power_mw {report['pad_power_mw']:.3f} mW", flush=True)
    clock_mw = units[("unit", "clock tree")].total * 1e3
    bank_mw = sum(total.total for total in banks.values()) * 1e3
    print(f"power_units: clock tree {clock_mw:.3f} mW, report clock_power_mw {float(figures.get('clock_power_mw', 'nan')):.3f}; "
          f"flip-flops {bank_mw:.3f} mW, report sequential_power_mw {float(figures.get('sequential_power_mw', 'nan')):.3f}", flush=True)
    if "registers" in figures and int(figures["registers"]) != chip.flip_flops:
        print(f"power_units: note {chip.flip_flops} flip-flops, report registers {figures['registers']}", flush=True)
    if error > TOLERANCE:
        fail(f"the instances sum to {chip_mw:.3f} mW, not the report's {report['power_mw']:.3f} mW "
             f"within {100 * TOLERANCE}%")

    # write the table
    def line(kind, name, total, clock="", duty_text=("", ""), note="", share=True):
        share_text = f"{100 * total.total * 1e3 / core_mw:.2f}" if share else ""
        return "\t".join([kind, name, clock, str(total.flip_flops), f"{total.total * 1e3:.4f}",
                          f"{total.internal * 1e3:.4f}", f"{total.switching * 1e3:.4f}",
                          f"{total.leakage * 1e3:.4f}", share_text, *duty_text, note]) + "\n"

    sram_mw = sum(total.total for (kind, _), total in units.items() if kind == "sram") * 1e3
    matched = 0
    with open(args.out, "w") as table:
        source = f", duty from {shown(args.duty)}" if args.duty else ""
        table.write(f"# power_units.py from {shown(args.run)} (power/instances.tsv, report.json){source}\n")
        table.write("kind\tname\tclock\tflip_flops\ttotal_mw\tinternal_mw\tswitching_mw\tleakage_mw\t"
                    "core_share_pct\tduty\tbit_duty\tnote\n")
        for (kind, name), total in sorted(units.items(), key=lambda item: -item[1].total):
            note = SRAM_NOTE if kind == "sram" else ""
            table.write(line(kind, name, total, note=note, share=name != "pads"))
        for name, total in sorted(banks.items(), key=lambda item: -item[1].total):
            if name in duty:
                clock, change, bit_change = duty[name]
                matched += total.flip_flops
                table.write(line("bank", name, total, clock, (f"{change:.4f}", f"{bit_change:.4f}")))
            elif args.duty:
                table.write(line("bank", name, total, note="no register of this name in the RTL simulation"))
            else:
                table.write(line("bank", name, total))
        core = Sum()
        core.add(0, chip.internal, chip.switching, chip.leakage, chip.total)
        pads = units[("unit", "pads")]
        core.add(0, -pads.internal, -pads.switching, -pads.leakage, -pads.total)
        core.flip_flops = chip.flip_flops - pads.flip_flops
        table.write(line("total", "core", core,
                         note=f"report power_mw less pad_power_mw is {core_mw:.4f} mW; includes the SRAM "
                              f"estimate of {sram_mw:.4f} mW"))
        table.write(line("total", "chip", chip, share=False,
                         note=f"report power_mw is {report['power_mw']:.4f} mW, off by {100 * error:.4f}%"))
    if args.duty:
        print(f"power_units: duty for {matched} of {chip.flip_flops} flip-flops", flush=True)
    print(f"power_units: wrote {args.out}", flush=True)


if __name__ == "__main__":
    main()
