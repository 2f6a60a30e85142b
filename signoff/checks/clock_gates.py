#!/usr/bin/env python3
# Clock gates in a netlist

import argparse
import collections
import os
import re
import sys

from tmr_copies import COPY_BLOCK, COPY_SIGNAL

GATE_CELL = re.compile(r"sg13g2_slgcp_\d+$")
REGISTER_CELL = re.compile(r"sg13g2_(s?dfrbp\w*|dfrbpq\w*|sdfrbpq\w*|sdfbbp\w*|dfrbp_\w+)$")
BUFFER_CELL = re.compile(r"sg13g2_(buf|clkbuf|dlygate\w*)_\d+$")
INVERTER_CELL = re.compile(r"sg13g2_(inv|clkinv)_\d+$")
SYNCHRONIZER_STAGE = re.compile(r"\.stage[12]\b")
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


class CheckFailed(Exception):
    pass


def read_instances(path):
    """Each instance of a flat netlist as (cell, name, {pin: net})."""
    if not os.path.isfile(path):
        raise CheckFailed(f"missing netlist {path}")
    text = open(path).read()
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        raise CheckFailed(f"{path} is not a flat netlist of one module")
    body = text.split(";", 1)[1].rsplit("endmodule", 1)[0]
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "assign"):
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise CheckFailed(f"unread statement in {path}: {statement[:80]}")
        pins = {pin: net.strip().lstrip("\\") for pin, net in CONNECTION.findall(match[3])}
        instances.append((match[1], match[2].lstrip("\\"), pins))
    if not instances:
        raise CheckFailed(f"{path} has no instance")
    return instances


def never_gated(name):
    base = name.split("$")[0]
    return bool(COPY_SIGNAL.search(base) or COPY_BLOCK.search(base) or SYNCHRONIZER_STAGE.search(base))


def main():
    parser = argparse.ArgumentParser(description="clock gates: test enables, and the registers behind them")
    parser.add_argument("netlist")
    parser.add_argument("--scan-enable-pad", default="u_pad_scan_enable")
    parser.add_argument("--out", required=True)
    parser.add_argument("--registers", help="list of each gate and the registers behind it")
    options = parser.parse_args()
    print(f"clock_gates: netlist {options.netlist}")

    instances = read_instances(options.netlist)
    drivers = {}
    for cell, name, pins in instances:
        for pin in ("X", "Y", "GCLK", "p2c", "Q"):
            if pin in pins and pins[pin]:
                drivers[pins[pin]] = (cell, name, pin)

    # find the net of the scan enable pad
    pads = [pins for cell, name, pins in instances if name == options.scan_enable_pad]
    if len(pads) != 1 or "p2c" not in pads[0]:
        raise CheckFailed(f"no pad {options.scan_enable_pad} with a p2c pin")
    scan_enable_net = pads[0]["p2c"]

    # trace a net back through buffers; an inverter on the way is counted
    def source(net):
        inversions = 0
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None, inversions
            cell, name, pin = driver
            if BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell):
                inversions += bool(INVERTER_CELL.match(cell))
                net = index[name][2].get("A")
                if net is None:
                    raise CheckFailed(f"buffer {name} ({cell}) has no input A")
                continue
            return driver, inversions
        raise CheckFailed(f"no source within 64 buffers of net {net}")

    index = {name: (cell, name, pins) for cell, name, pins in instances}
    failures = []

    # every gate's test enable is the scan enable pad
    gates = [(name, pins) for cell, name, pins in instances if GATE_CELL.match(cell)]
    for name, pins in gates:
        driver, inversions = source(pins.get("SCE", ""))
        if driver is None or driver[1] != options.scan_enable_pad or inversions % 2:
            failures.append(f"gate {name}: test enable SCE on {pins.get('SCE')} is not {options.scan_enable_pad}")

    # registers behind each gate
    registers = [(cell, name, pins) for cell, name, pins in instances if REGISTER_CELL.match(cell)]
    if not registers:
        raise CheckFailed(f"{options.netlist} has no register")
    behind = collections.defaultdict(list)
    for cell, name, pins in registers:
        if "CLK" not in pins:
            raise CheckFailed(f"register {name} ({cell}) has no CLK pin")
        driver, _ = source(pins["CLK"])
        if driver and GATE_CELL.match(driver[0]):
            behind[driver[1]].append(name)
            if never_gated(name):
                failures.append(f"register {name} is a triplicated copy or synchronizer stage behind gate {driver[1]}")
    for name, pins in gates:
        if not behind.get(name):
            failures.append(f"gate {name} clocks no register")

    # report gates by unit
    gated = sum(len(names) for names in behind.values())
    units = collections.Counter()
    bits = collections.Counter()
    for gate, names in behind.items():
        unit = re.sub(r"\[\d+\]", "[*]", ".".join(gate.split(".")[:3]))
        units[unit] += 1
        bits[unit] += len(names)
    lines = [f"{len(registers)} registers, {gated} behind {len(gates)} clock gates ({100.0 * gated / len(registers):.1f}%)",
             f"{'gates':>6} {'registers':>9}  unit"]
    lines += [f"{units[unit]:>6} {bits[unit]:>9}  {unit}" for unit in sorted(units)]
    lines += [f"FAIL: {failure}" for failure in failures[:50]]
    if len(failures) > 50:
        lines.append(f"FAIL: and {len(failures) - 50} more")
    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    with open(options.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(f"clock_gates: {line}" for line in lines))
    if options.registers:
        with open(options.registers, "w") as listing:
            for gate in sorted(behind):
                listing.write("".join(f"{gate}\t{name}\n" for name in sorted(behind[gate])))
    if failures:
        print(f"clock_gates: FAILED, {len(failures)} faults")
        return 1
    print("clock_gates: PASSED")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckFailed as error:
        print(f"clock_gates: FAILED: {error}")
        sys.exit(1)
