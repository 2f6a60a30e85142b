#!/usr/bin/env python3
# Scan chains of a netlist, traced and shifted

import argparse
import collections
import os
import re
import shutil
import subprocess
import sys

SIDES = (1, 2, 3)
CHAINS_PER_SIDE = 8
BALANCE = 1.10
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbp")
PLAIN_FLOP = re.compile(r"^sg13g2_dfrbp")
LATCH = "sg13g2_dllrq_1"
BUFFER = re.compile(r"^sg13g2_(buf|dlygate4sd[123])_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp_\d+$")
MUX = re.compile(r"^sg13g2_mux2_\d+$")
FIRST_STAGE = re.compile(r"\.stage1(\[\d+\])?(\$|$)")
OWN_MODELS = ("sg13g2_slgcp_1", "sg13g2_dllrq_1")


class CheckFailed(Exception):
    pass


def need_file(path, what):
    if not os.path.isfile(path):
        raise CheckFailed(f"missing input: {what} {path}")


def run(command, log_path, what):
    """Run a tool with its output in a log; a non-zero exit fails the check."""
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        tail = open(log_path).read().splitlines()[-15:]
        raise CheckFailed(f"{what} exited with {status}, see {log_path}:\n" + "\n".join(tail))


def cell_library(liberty_files, out_dir):
    """Function models of the kit's cells from Liberty, without the two latch cells modelled by hand."""
    for path in liberty_files:
        need_file(path, "Liberty")
    cells = os.path.join(out_dir, "cells.v")
    macros = os.path.join(out_dir, "macros.v")
    reads = []
    for path in liberty_files:
        lib_flag = "-lib " if os.path.basename(path).startswith("RM_") else ""
        reads.append(f"read_liberty {lib_flag}-ignore_miss_func {path}")
    writes = [f"delete {' '.join(OWN_MODELS)}", f"write_verilog -noattr {cells}", f"write_verilog -noattr -blackboxes {macros}"]
    run(["yosys", "-q", "-p", "; ".join(reads + writes)], os.path.join(out_dir, "cells.log"), "yosys")
    return [cells, macros]


def pin_directions(model_files):
    directions = {}
    module = None
    for path in model_files:
        for line in open(path):
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = match[1]
                directions.setdefault(module, {})
                continue
            match = re.match(r"\s*(input|output|inout)\b(?:\s*\[[^\]]*\])?\s*(\w+)\s*[,;]?\s*$", line)
            if match and module:
                directions[module][match[2]] = match[1]
    return directions


def split_top(text):
    """Split a connection list on top-level commas."""
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def parse_netlist(path):
    """Instances of a flat netlist as name -> (cell, {pin: net}), with the top module's name."""
    need_file(path, "netlist")
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    top = re.search(r"^\s*module\s+(\w+)", text, re.M)
    if not top:
        raise CheckFailed(f"no module in {path}")
    instances = {}
    for statement in text.split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match[1] in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for connection in split_top(match[3]):
            pin = re.match(r"\s*\.(\w+)\s*\((.*)\)\s*$", connection, re.S)
            if pin and pin[2].strip() and not pin[2].strip().startswith("{"):
                pins[pin[1]] = net_name(pin[2])
        instances[net_name(match[2])] = (match[1], pins)
    if re.search(r"^\s*assign\b", text, re.M):
        raise CheckFailed(f"{path} has assign statements, which the trace does not follow")
    return top[1], instances


class Netlist:
    def __init__(self, instances, directions):
        self.instances = instances
        self.driver = {}
        self.loads = collections.defaultdict(list)
        missing = set()
        for name, (cell, pins) in instances.items():
            if cell not in directions:
                missing.add(cell)
                continue
            for pin, net in pins.items():
                direction = directions[cell].get(pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        if missing:
            raise CheckFailed(f"no model for cells {', '.join(sorted(missing))}")

    def cell(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        return self.instances[name][1].get(pin)

    def pad_net(self, port, pad_pin, core_pin):
        for name, (cell, pins) in self.instances.items():
            if cell.startswith("sg13g2_IOPad") and pins.get(pad_pin) == port:
                return name, pins.get(core_pin)
        raise CheckFailed(f"no pad on port {port}")

    def source(self, net):
        """Follow a net up through buffers and inverters: (root net, inversions)."""
        inversions = 0
        while net in self.driver:
            name, pin = self.driver[net]
            cell = self.cell(name)
            if BUFFER.match(cell) or INVERTER.match(cell):
                inversions += 1 if INVERTER.match(cell) else 0
                net = self.net(name, "A")
            else:
                break
        return net, inversions

    def clock_root(self, net):
        """Follow a clock up through buffers, inverters and clock gates to the start of its tree."""
        inversions = 0
        while net in self.driver:
            name, pin = self.driver[net]
            cell = self.cell(name)
            if BUFFER.match(cell) or INVERTER.match(cell):
                inversions += 1 if INVERTER.match(cell) else 0
                net = self.net(name, "A")
            elif CLOCK_GATE.match(cell):
                net = self.net(name, "CLK")
            else:
                return name, inversions
        return f"port {net}", inversions

    def reached(self, net):
        """Inputs that a net drives directly, through buffers or through pairs of inverters."""
        found = set()
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if (current, inversions) in seen:
                continue
            seen.add((current, inversions))
            for name, pin in self.loads.get(current, []):
                if inversions % 2 == 0:
                    found.add((name, pin))
                if BUFFER.match(self.cell(name)):
                    pending.append((self.net(name, "X"), inversions))
                elif INVERTER.match(self.cell(name)):
                    pending.append((self.net(name, "Y"), inversions + 1))
        return found

    def is_scan_output(self, name, pin, test_mode_net):
        """A multiplexer input that test_mode selects, in front of an output pad."""
        select, inversions = self.source(self.net(name, "S"))
        if select != test_mode_net or pin != ("A0" if inversions % 2 else "A1"):
            return False
        return any(self.cell(load)[:15] == "sg13g2_IOPadOut" and load_pin == "c2p"
                   for load, load_pin in self.reached(self.net(name, "X")))

    def scan_loads(self, net, test_mode_net):
        """Scan inputs reached from a net through buffers and inverters: (kind, instance, inversions)."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in self.loads.get(current, []):
                cell = self.cell(name)
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    found.append(("flop", name, inversions))
                elif cell == LATCH and pin == "D":
                    found.append(("latch", name, inversions))
                elif MUX.match(cell) and pin in ("A0", "A1") and self.is_scan_output(name, pin, test_mode_net):
                    found.append(("output", name, inversions))
                elif BUFFER.match(cell) or INVERTER.match(cell):
                    output = self.net(name, "X") or self.net(name, "Y")
                    pending.append((output, inversions + (1 if INVERTER.match(cell) else 0)))
        return found


def trace_chain(netlist, side, bit, test_mode_net):
    """Elements of one chain from its scan input to its scan output."""
    label = f"p{side}[{bit}]"
    rx_pad, net = netlist.pad_net(f"p{side}_rx_data[{bit}]", "pad", "p2c")
    tx_pad = netlist.pad_net(f"p{side}_tx_data[{bit}]", "pad", "c2p")[0]
    elements = []
    seen = set()
    while True:
        loads = netlist.scan_loads(net, test_mode_net)
        if len(loads) != 1:
            where = elements[-1][1] if elements else f"scan input {rx_pad}"
            what = "no scan input" if not loads else f"{len(loads)} scan inputs ({', '.join(load[1] for load in loads[:3])})"
            return elements, f"chain {label} breaks after {len(elements)} elements: {where} reaches {what}"
        kind, name, inversions = loads[0]
        if inversions % 2:
            return elements, f"chain {label} inverts on the link into {name}"
        if name in seen:
            return elements, f"chain {label} loops at {name}"
        seen.add(name)
        if kind == "output":
            if (tx_pad, "c2p") not in netlist.reached(netlist.net(name, "X")):
                return elements, f"chain {label} leaves through {name}, which does not drive {tx_pad}"
            return elements, None
        elements.append((kind, name))
        net = netlist.net(name, "Q")
        if net is None:
            return elements, f"chain {label} stops at {name}, whose output is open"


def judge_structure(netlist, chains, errors):
    """Lengths, balance, coverage, lockup latches and chain ends."""
    lengths = {}
    lockups = 0
    for label, elements in chains.items():
        flops = [name for kind, name in elements if kind == "flop"]
        lengths[label] = len(flops)
        if flops and FIRST_STAGE.search(flops[-1]):
            errors.append(f"chain {label} ends on the synchronizer first stage {flops[-1]}")
        previous = None
        pending_latch = None
        for kind, name in elements:
            if kind == "latch":
                pending_latch = name
                lockups += 1
                if previous and FIRST_STAGE.search(previous):
                    errors.append(f"chain {label}: the synchronizer first stage {previous} feeds lockup latch {name}")
                continue
            root = netlist.clock_root(netlist.net(name, "CLK"))
            if root[1] % 2:
                errors.append(f"chain {label}: {name} clocks on the falling edge")
            if previous:
                previous_root = netlist.clock_root(netlist.net(previous, "CLK"))
                if previous_root[0] != root[0] and pending_latch is None:
                    errors.append(f"chain {label}: no lockup latch from {previous} ({previous_root[0]}) to {name} ({root[0]})")
                if pending_latch is not None:
                    gate = netlist.clock_root(netlist.net(pending_latch, "GATE_N"))
                    if gate != previous_root:
                        errors.append(f"chain {label}: lockup latch {pending_latch} opens on {gate[0]}, not on the launching clock {previous_root[0]}")
                    reset = netlist.source(netlist.net(pending_latch, "RESET_B"))[0]
                    if reset not in netlist.driver or netlist.cell(netlist.driver[reset][0]) != "sg13g2_tiehi":
                        errors.append(f"chain {label}: lockup latch {pending_latch} has RESET_B not tied high")
            previous = name
            pending_latch = None
    scan_flops = [name for name, (cell, pins) in netlist.instances.items() if SCAN_FLOP.match(cell)]
    plain_flops = [name for name, (cell, pins) in netlist.instances.items() if PLAIN_FLOP.match(cell)]
    if plain_flops:
        errors.append(f"{len(plain_flops)} flops are not scan flops, first {plain_flops[0]}")
    stitched = sum(lengths.values())
    if stitched != len(scan_flops):
        errors.append(f"the chains hold {stitched} of {len(scan_flops)} scan flops")
    complete = [length for label, length in lengths.items() if length > 0]
    if complete and max(complete) > BALANCE * min(complete):
        errors.append(f"chain lengths {min(complete)} to {max(complete)} differ by more than {round((BALANCE - 1) * 100)}%")
    return lengths, lockups, len(scan_flops)


def simulate(netlist_path, models, bench, cycles, seed, out_dir, jobs):
    """Build the netlist with Verilator and shift random bits through every chain."""
    build = os.path.join(out_dir, "verilator")
    log_path = os.path.join(out_dir, "shift.log")
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--top-module", "scan_shift_tb",
               "--Mdir", build, "-o", "scan_shift", "--timescale", "1ns/1ps",
               "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-LATCH"] + models + [netlist_path, bench]
    print(f"scan_shift: building {netlist_path} with Verilator")
    shutil.rmtree(build, ignore_errors=True)
    run(command, os.path.join(out_dir, "build.log"), "verilator")
    print(f"scan_shift: shifting {cycles} cycles at 50 ns from random register contents (seed {seed})")
    run([os.path.join(build, "scan_shift"), f"+cycles={cycles}", f"+log={log_path}",
         "+verilator+rand+reset+2", f"+verilator+seed+{seed}"], os.path.join(out_dir, "run.log"), "the shift run")
    rows = []
    for line in open(log_path):
        fields = line.split()
        rows.append([int(field, 16) for field in fields[1:]])
    if len(rows) != cycles:
        raise CheckFailed(f"the shift log has {len(rows)} of {cycles} cycles")
    return rows


def judge_shift(rows, lengths, errors):
    """Find each chain's delay from its input to its output and compare it with its length."""
    measured = {}
    initial_ones = {}
    for side_index, side in enumerate(SIDES):
        for bit in range(CHAINS_PER_SIDE):
            label = f"p{side}[{bit}]"
            inputs = [(row[side_index] >> bit) & 1 for row in rows]
            outputs = [(row[3 + side_index] >> bit) & 1 for row in rows]
            limit = len(rows) - 256
            delays = [delay for delay in range(limit)
                      if all(outputs[cycle] == inputs[cycle - delay] for cycle in range(delay, len(rows)))]
            length = lengths.get(label, 0)
            initial = outputs[:length]
            initial_ones[label] = sum(initial)
            if len(delays) != 1:
                measured[label] = None
                errors.append(f"chain {label}: the pattern does not arrive intact at p{side}_tx_data[{bit}] "
                              f"({len(delays)} matching delays within {limit} cycles)")
                continue
            measured[label] = delays[0]
            if delays[0] != length:
                errors.append(f"chain {label}: the pattern arrives after {delays[0]} cycles, the chain has {length} flops")
            if length > 8 and (sum(initial) == 0 or sum(initial) == length):
                errors.append(f"chain {label}: its first {length} bits out are all {initial[0]}, so the register contents were not random")
    return measured, initial_ones


def main():
    parser = argparse.ArgumentParser(description="Trace and shift the scan chains of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--bench", default="signoff/checks/scan_shift_tb.sv")
    parser.add_argument("--models", default="signoff/checks/scan_cells.v")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=8)
    options = parser.parse_args()

    # check the inputs and write the cell models
    for path, what in ((options.netlist, "netlist"), (options.bench, "bench"), (options.models, "cell models")):
        need_file(path, what)
    os.makedirs(options.out, exist_ok=True)
    print(f"scan_shift: netlist {options.netlist}")
    library = cell_library(options.liberty, options.out)
    directions = pin_directions(library + [options.models])

    # trace every chain in the netlist
    top, instances = parse_netlist(options.netlist)
    netlist = Netlist(instances, directions)
    print(f"scan_shift: {len(instances)} instances in {top}")
    test_mode_net = netlist.pad_net("test_mode", "pad", "p2c")[1]
    errors = []
    chains = {}
    for side in SIDES:
        for bit in range(CHAINS_PER_SIDE):
            elements, error = trace_chain(netlist, side, bit, test_mode_net)
            chains[f"p{side}[{bit}]"] = elements
            if error:
                errors.append(error)
    lengths, lockups, flop_count = judge_structure(netlist, chains, errors)

    # Shift twice the longest chain that can pass, and more, so at least 256 bits are compared
    # behind the longest delay searched.
    longest = max(list(lengths.values()) + [int(BALANCE * flop_count / len(chains)) + 1])
    cycles = 2 * longest + 256
    rows = simulate(options.netlist, library + [options.models], options.bench, cycles, options.seed, options.out, options.jobs)
    measured, initial_ones = judge_shift(rows, lengths, errors)

    # report every chain
    print(f"scan_shift: {'chain':<8} {'flops':>6} {'latches':>8} {'shift':>6} {'ones at start':>14}")
    for label, elements in chains.items():
        latches = sum(1 for kind, name in elements if kind == "latch")
        shift = measured.get(label)
        ones = initial_ones.get(label)
        print(f"scan_shift: {label:<8} {lengths[label]:>6} {latches:>8} {shift if shift is not None else '-':>6} "
              f"{ones if ones is not None else '-':>14}")
    present = [length for length in lengths.values() if length]
    print(f"scan_shift: {len(chains)} chains, {sum(lengths.values())} of {flop_count} scan flops, "
          f"{min(present) if present else 0} to {max(present) if present else 0} a chain, {lockups} lockup latches")
    for error in errors:
        print(f"scan_shift: FAIL: {error}")
    if errors:
        return 1
    print("scan_shift: PASS: every chain shifts its pattern intact at its traced length")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckFailed as error:
        print(f"scan_shift: FAIL: {error}")
        sys.exit(1)
