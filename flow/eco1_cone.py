#!/usr/bin/env python3
"""Functional ECO cone extraction"""

import argparse
import concurrent.futures
import os
import random
import re
import subprocess
import sys

# read the netlist
INSTANCE = re.compile(r"^\s+(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){}\s]+)\s*\)")
BUS = re.compile(r"\.(\w+)\(\s*\{(.*?)\}\s*\)", re.S)
BUS_NET = re.compile(r"\\\S+\s|[^\s,]+")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    cells = {}
    with open(path) as file:
        text = file.read()
    for master, name, body in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        pins = {pin: clean(net) for pin, net in CONNECTION.findall(body)}
        for pin, nets in BUS.findall(body):
            bits = BUS_NET.findall(nets)
            for index, net in enumerate(reversed(bits)):
                pins[f"{pin}[{index}]"] = clean(net)
        cells[clean(name)] = (master, pins)
    return cells


def read_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        master = None
        pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif len(words) >= 2 and words[0] == "PIN" and master:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                    directions[(master, pin)] = words[1].rstrip(";")
                elif len(words) >= 2 and words[0] == "END" and words[1] == master:
                    master = None
    return directions


# Masters that only pass a signal on, and gates whose inputs may be exchanged
PASSING = ("sg13g2_buf_", "sg13g2_dlygate")
SYMMETRIC = {"sg13g2_" + gate for gate in ("nand2", "nor2", "and2", "or2", "xor2", "xnor2", "nand3", "nor3", "and3",
                                           "or3", "nand4", "nor4", "and4", "or4")}


# a register name's base and last bit index
BIT = re.compile(r"^(.*)\[(\d+)\][^\[\]]*$")


def sequential(master):
    return master.startswith(("sg13g2_df", "sg13g2_sdf", "sg13g2_dl", "sg13g2_lgcp", "sg13g2_slgcp",
                              "sg13g2_IOPad", "RM_"))


class Structure:
    """Structural keys of a netlist's nets: equal keys in two netlists compute the same function of the
    same registers, macros and pads. Drive strengths, buffers, delay cells and inverter pairs are
    looked through."""

    keys = {}
    inverted = {}

    def __init__(self, cells, directions):
        self.cells = cells
        self.directions = directions
        self.drivers = {}
        self.memo = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if directions.get((master, pin)) == "OUTPUT":
                    self.drivers[net] = (name, pin)

    @classmethod
    def intern(cls, key):
        return cls.keys.setdefault(key, len(cls.keys))

    def passing(self, net):
        name, _ = self.drivers[net]
        return self.cells[name][0].startswith(PASSING)

    def key(self, net):
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = self.intern(("loop", id(self), net))
        if net not in self.drivers:
            result = self.intern(("port", net))
        else:
            name, pin = self.drivers[net]
            master, pins = self.cells[name]
            function = re.sub(r"_\d+$", "", master)
            if sequential(master):
                result = self.intern(("source", name, pin))
            elif function.startswith("sg13g2_tie"):
                result = self.intern(("tie", function))
            elif master.startswith(PASSING):
                result = self.key(pins["A"])
            elif function == "sg13g2_inv":
                source = self.key(pins["A"])
                if source in self.inverted:
                    result = self.inverted[source]
                else:
                    result = self.intern(("inv", source))
                    self.inverted[result] = source
            else:
                inputs = {pin: self.key(net) for pin, net in pins.items()
                          if self.directions.get((master, pin)) == "INPUT"}
                if function in SYMMETRIC:
                    result = self.intern((function, tuple(sorted(inputs.values()))))
                else:
                    result = self.intern((function, tuple(sorted(inputs.items()))))
        self.memo[net] = result
        return result


# Functional match: every net gets its values under the same random values of the registers, macros and
# ports in both netlists. A net whose values equal a released net's is taken as that net, which finds
# logic that synthesis restructured. Nets whose values are nearly constant carry too little to compare.
# The sources take a one with a probability of 1/2, 1/4, 3/4, 1/8, 7/8, 1/16 and 15/16 in turn, so that
# a function that differs only where many inputs agree, as a decoded state does, still shows it: with
# even odds alone, 8,192 values matched next-state functions that differed once in 2,000 cases.
SEGMENT = 8192
BIASES = ((1, False), (2, False), (2, True), (3, False), (3, True), (4, False), (4, True))
PATTERNS = SEGMENT * len(BIASES)
MASK = (1 << PATTERNS) - 1
MIN_ONES = 64


def read_functions(paths):
    functions = {}
    cell = None
    pin = None
    for path in paths:
        with open(path) as file:
            for line in file:
                words = line.replace("(", " ( ").replace(")", " ) ").split()
                if line.strip().startswith("cell (") or line.strip().startswith("cell("):
                    cell = line.split("(")[1].split(")")[0].strip().strip('"')
                elif line.strip().startswith("pin (") or line.strip().startswith("pin("):
                    pin = line.split("(")[1].split(")")[0].strip().strip('"')
                elif words and words[0] == "function" and cell and pin:
                    text = line.split('"')[1]
                    expression = text.replace("*", " & ").replace("+", " | ").replace("!", " ~")
                    functions[(cell, pin)] = compile(expression.strip(), text, "eval")
    return functions


def random_value(*names):
    generator = random.Random("/".join(names))
    value = 0
    for index, (words, either) in enumerate(BIASES):
        segment = (1 << SEGMENT) - 1 if not either else 0
        for _ in range(words):
            bits = generator.getrandbits(SEGMENT)
            segment = segment | bits if either else segment & bits
        value |= segment << (index * SEGMENT)
    return value


class Values:
    """Values of a netlist's nets under the shared random values of its sources"""

    def __init__(self, structure, functions):
        self.structure = structure
        self.functions = functions
        self.memo = {}

    def value(self, net):
        if net in self.memo:
            return self.memo[net]
        if net not in self.structure.drivers:
            result = random_value("port", net)
        else:
            name, pin = self.structure.drivers[net]
            master, pins = self.structure.cells[name]
            if sequential(master):
                result = random_value("source", name, pin)
            elif (master, pin) not in self.functions:
                result = None
            else:
                inputs = {}
                for input_pin, input_net in pins.items():
                    if self.structure.directions.get((master, input_pin)) == "INPUT":
                        inputs[input_pin] = self.value(input_net)
                if any(value is None for value in inputs.values()):
                    result = None
                else:
                    constants = {"1": MASK, "0": 0}
                    result = eval(self.functions[(master, pin)], {}, {**inputs, **constants}) & MASK
        self.memo[net] = result
        return result


def telling(value):
    if value is None:
        return False
    ones = bin(value).count("1")
    return MIN_ONES <= ones <= PATTERNS - MIN_ONES


# Prove each pair of nets equal with the open synthesis tool's SAT solver: the two cones, back to the
# shared registers, macros and ports, feed an exclusive OR whose output must be 0.
def cone_cells(structure, net, prefix, sources, lines, names):
    stack = [net]
    while stack:
        current = stack.pop()
        if current in names:
            continue
        if current not in structure.drivers:
            names[current] = sources.setdefault(("port", current), f"s{len(sources)}")
            continue
        name, pin = structure.drivers[current]
        master, pins = structure.cells[name]
        if sequential(master):
            names[current] = sources.setdefault(("source", name, pin), f"s{len(sources)}")
            continue
        for other_pin, other_net in pins.items():
            if structure.directions.get((master, other_pin)) == "OUTPUT":
                names[other_net] = f"{prefix}{len(names)}"
        for other_pin, other_net in pins.items():
            if structure.directions.get((master, other_pin)) == "INPUT":
                stack.append(other_net)
        lines.append((master, name, pins))
    return names[net]


def prove_matches(pairs, patched, released, liberty, output):
    folder = output + ".proof"
    os.makedirs(folder, exist_ok=True)
    text = []
    for index, (net, twin) in enumerate(sorted(pairs.items())):
        sources = {}
        body = []
        for structure, prefix, start in ((patched, "p", net), (released, "r", twin)):
            lines = []
            names = {}
            cone_cells(structure, start, prefix, sources, lines, names)
            for number, (master, name, pins) in enumerate(lines):
                connections = ", ".join(f".{pin}({names[pin_net]})" for pin, pin_net in sorted(pins.items())
                                        if pin_net in names and structure.directions.get((master, pin)) in ("INPUT", "OUTPUT"))
                body.append(f"  {master} {prefix}c{number} ({connections});")
            body.append(f"  assign {prefix}out = {names[start]};")
        wires = sorted({word for line in body for word in re.findall(r"\b[pr]\d+\b", line)})
        text.append(f"module pair{index} ({', '.join(sorted(sources.values()))}, d);")
        for source in sorted(sources.values()):
            text.append(f"  input {source};")
        text.append("  output d;")
        for wire in wires + ["pout", "rout"]:
            text.append(f"  wire {wire};")
        text.extend(body)
        text.append("  assign d = pout ^ rout;")
        text.append("endmodule")
    # prove the pairs in batches of 50, eight solvers at a time
    modules = "\n".join(text).split("endmodule")[:-1]
    batches = [list(range(first, min(first + 50, len(modules)))) for first in range(0, len(modules), 50)]

    def prove_batch(number):
        with open(os.path.join(folder, f"pairs{number}.v"), "w") as file:
            file.write("".join(modules[index] + "endmodule\n" for index in batches[number]))
        with open(os.path.join(folder, f"prove{number}.ys"), "w") as file:
            for path in liberty:
                file.write(f"read_liberty -ignore_miss_func {path}\n")
            file.write(f"read_verilog pairs{number}.v\nflatten\n")
            for index in batches[number]:
                file.write(f"sat -prove d 0 pair{index}\n")
        result = subprocess.run(["yosys", "-q", "-l", f"prove{number}.log", f"prove{number}.ys"], cwd=folder,
                                stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
        if result.returncode != 0:
            sys.exit(f"eco1_cone: the proof of batch {number} failed to run: {result.stderr.strip()[:400]}")
        with open(os.path.join(folder, f"prove{number}.log")) as file:
            found = re.findall(r"^(?:.*\b)?(SUCCESS|FAIL)!", file.read(), re.M)
        if len(found) != len(batches[number]):
            sys.exit(f"eco1_cone: batch {number} gave {len(found)} verdicts for {len(batches[number])} matches")
        return found

    with concurrent.futures.ThreadPoolExecutor(max_workers=8) as pool:
        verdicts = [verdict for found in pool.map(prove_batch, range(len(batches))) for verdict in found]
    return {(net, twin): verdict == "SUCCESS" for (net, twin), verdict in zip(sorted(pairs.items()), verdicts)}


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized netlist of the patched RTL")
    parser.add_argument("--registers", required=True, help="file with one register name pattern a line")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with every master's pins")
    parser.add_argument("--released", required=True, help="netlist of the released final layout")
    parser.add_argument("--output", required=True, help="Tcl file for the layout session")
    parser.add_argument("--summary", required=True, help="text file with the size of the patch")
    parser.add_argument("--liberty", nargs="+", help="Liberty files: match nets by their function too")
    args = parser.parse_args()

    # read the netlist, pin directions and the changed registers
    print(f"eco1_cone: reading {args.netlist}", flush=True)
    cells = read_netlist(args.netlist)
    directions = read_directions(args.lef)
    with open(args.registers) as file:
        patterns = [line.strip() for line in file if line.strip() and not line.startswith("#")]
    expressions = [re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in patterns]
    registers = sorted(name for name in cells if any(expression.match(name) for expression in expressions))
    for pattern, expression in zip(patterns, expressions):
        if not any(expression.match(name) for name in registers):
            sys.exit(f"eco1_cone: no register matches {pattern}")
    print(f"eco1_cone: {len(cells)} cells, {len(registers)} changed registers", flush=True)

    # map each net to its driver
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            direction = directions.get((master, pin))
            if direction is None:
                sys.exit(f"eco1_cone: no direction for {master}/{pin}")
            if direction == "OUTPUT":
                drivers[net] = (name, pin)

    # Key every net of the released layout, preferring a net that a gate drives over a buffer's copy.
    print(f"eco1_cone: reading {args.released}", flush=True)
    released_cells = read_netlist(args.released)
    released = Structure(released_cells, directions)
    released_nets = {}
    for net, (name, pin) in released.drivers.items():
        key = released.key(net)
        if key not in released_nets or (released.passing(released_nets[key]) and not released.passing(net)):
            released_nets[key] = net
    patched = Structure(cells, directions)

    # value every released net for the functional match
    released_values = {}
    if args.liberty:
        print("eco1_cone: valuing the nets of both netlists", flush=True)
        sys.setrecursionlimit(100000)
        functions = read_functions(args.liberty)
        released_valued = Values(released, functions)
        patched_valued = Values(patched, functions)
        for net in released.drivers:
            value = released_valued.value(net)
            if telling(value) and (value not in released_values or
                                   (released.passing(released_values[value]) and not released.passing(net))):
                released_values[value] = net

    for register in registers:
        master, pins = cells[register]
        if not sequential(master) or "D" not in pins:
            sys.exit(f"eco1_cone: {register} ({master}) is not a register with a D pin")

    # A changed register that the released layout lacks is added beside its sibling: the released
    # register of the same name with the nearest bit index, whose clock, reset and scan chain it joins.
    new_registers = {}
    for register in registers:
        if register in released_cells:
            continue
        match = BIT.match(register)
        if not match:
            sys.exit(f"eco1_cone: new register {register} has no bit index")
        base, index = match.group(1), int(match.group(2))
        siblings = []
        for name, (master, pins) in released_cells.items():
            other = BIT.match(name)
            if other and other.group(1) == base and sequential(master) and "D" in pins:
                siblings.append((abs(int(other.group(2)) - index), name))
        if not siblings:
            sys.exit(f"eco1_cone: new register {register} has no released sibling")
        new_registers[register] = min(siblings)[1]
    print(f"eco1_cone: {len(new_registers)} of the changed registers are new", flush=True)

    # Walk back from each register's data pin to registers, latches, macros and pads, which stay in the
    # released layout, and to nets that the released layout already computes. Their outputs are the
    # leaves of the cone. A match found by values alone is proved before it is taken, and the walk is
    # repeated until it meets no match that is still unproved.
    data_nets = {cells[register][1]["D"] for register in registers}
    proved = set()
    refuted = set()
    while True:
        cone = set()
        leaves = {}
        new_leaves = {}
        matched_by_value = 0
        reused = 0
        unproved = {}
        stack = sorted(data_nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in drivers:
                sys.exit(f"eco1_cone: net {net} in the cone has no driver")
            name, pin = drivers[net]
            master, pins = cells[name]
            if name in new_registers:
                new_leaves[net] = (name, pin)
                continue
            if sequential(master):
                leaves[net] = (name, pin)
                continue
            twin = released_nets.get(patched.key(net))
            if twin is None and released_values and net not in data_nets:
                value = patched_valued.value(net)
                candidate = released_values.get(value) if telling(value) else None
                if candidate is not None and (net, candidate) in proved:
                    twin = candidate
                    matched_by_value += 1
                elif candidate is not None and (net, candidate) not in refuted:
                    unproved[net] = candidate
            if twin is not None and net not in data_nets:
                leaves[net] = released.drivers[twin]
                reused += 1
                continue
            cone.add(name)
            for input_pin, input_net in pins.items():
                if directions[(master, input_pin)] == "INPUT":
                    stack.append(input_net)
        if not unproved:
            break
        print(f"eco1_cone: proving {len(unproved)} matches found by their values", flush=True)
        for pair, equal in prove_matches(unproved, patched, released, args.liberty, args.output).items():
            (proved if equal else refuted).add(pair)
        print(f"eco1_cone: {len(proved)} matches proved and {len(refuted)} refuted so far", flush=True)
    print(f"eco1_cone: {len(cone)} cells in the cone, {len(leaves)} leaf nets, {reused} of them computed in the "
          f"released layout ({matched_by_value} found by their values and proved)", flush=True)

    # Foresee the sweep in the released layout: the changed registers' old data nets lose their reader,
    # and a gate whose outputs nobody reads goes, with the antenna diodes on its nets, as the layout
    # session sweeps them.
    readers = {}
    for name, (master, pins) in released_cells.items():
        if master.startswith("sg13g2_antenna"):
            continue
        for pin, net in pins.items():
            if directions.get((master, pin)) == "INPUT":
                readers[net] = readers.get(net, 0) + 1
    leaf_nets = set()
    for name, pin in leaves.values():
        if name not in released_cells:
            sys.exit(f"eco1_cone: leaf driver {name} is not in the released netlist")
        if pin in released_cells[name][1]:
            leaf_nets.add(released_cells[name][1][pin])
    for net in leaf_nets:
        readers[net] = readers.get(net, 0) + 1
    queue = []
    for register in registers:
        if register in new_registers:
            continue
        net = released_cells[register][1]["D"]
        readers[net] -= 1
        queue.append(net)
    swept_cells = set()
    swept_nets = set()
    lost_reader = set()
    while queue:
        net = queue.pop(0)
        lost_reader.add(net)
        if net in swept_nets or readers.get(net, 0) > 0 or net not in released.drivers:
            continue
        name, _ = released.drivers[net]
        master, pins = released_cells[name]
        if sequential(master) or not master.startswith("sg13g2_"):
            continue
        outputs = [output for pin, output in pins.items() if directions.get((master, pin)) == "OUTPUT"]
        if any(readers.get(output, 0) > 0 for output in outputs):
            continue
        swept_cells.add(name)
        swept_nets.update(outputs)
        for pin, input_net in pins.items():
            if directions.get((master, pin)) == "INPUT":
                readers[input_net] -= 1
                queue.append(input_net)
    diodes = {name for name, (master, pins) in released_cells.items()
              if master.startswith("sg13g2_antenna") and set(pins.values()) & swept_nets}
    changed_nets = (leaf_nets | lost_reader) - swept_nets
    new_nets = {net for name in cone for pin, net in cells[name][1].items()
                if directions[(cells[name][0], pin)] == "OUTPUT"}
    with open(args.summary, "w") as file:
        file.write(f"# Generated by flow/eco1_cone.py from {args.netlist} and {args.released}\n")
        for label, value in (("cells added", len(cone)), ("registers added", len(new_registers)),
                             ("nets added", len(new_nets)),
                             ("leaf nets", len(leaves)), ("leaf nets computed in the released layout", reused),
                             ("cells swept", len(swept_cells) + len(diodes)), ("of them antenna diodes", len(diodes)),
                             ("nets swept", len(swept_nets)), ("released nets whose pins change", len(changed_nets)),
                             ("nets touched", len(new_nets) + len(swept_nets) + len(changed_nets))):
            file.write(f"{label:44} {value}\n")
    print(open(args.summary).read(), end="", flush=True)

    # write the cone for the layout session
    with open(args.output, "w") as file:
        file.write(f"# Generated by flow/eco1_cone.py from {args.netlist}\n\n")
        file.write("set eco1_cells {\n")
        for name in sorted(cone):
            master, pins = cells[name]
            pin_list = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
            file.write(f"  {{{tcl_word(name)} {master} {{{pin_list}}}}}\n")
        file.write("}\n\nset eco1_leaves {\n")
        for net, (name, pin) in sorted(leaves.items()):
            file.write(f"  {{{tcl_word(net)} {tcl_word(name)} {pin}}}\n")
        file.write("}\n\nset eco1_registers {\n")
        for register in registers:
            file.write(f"  {{{tcl_word(register)} {tcl_word(cells[register][1]['D'])}}}\n")
        file.write("}\n\nset eco1_new_registers {\n")
        for register, sibling in sorted(new_registers.items()):
            master, pins = cells[register]
            pin_list = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
            file.write(f"  {{{tcl_word(register)} {master} {{{pin_list}}} {tcl_word(sibling)}}}\n")
        file.write("}\n")
    print(f"eco1_cone: wrote {args.output}", flush=True)


if __name__ == "__main__":
    main()
