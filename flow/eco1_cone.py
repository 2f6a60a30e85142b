#!/usr/bin/env python3
"""Functional ECO cone extraction"""

import argparse
import re
import sys

# read the netlist
INSTANCE = re.compile(r"^\s+(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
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

    for register in registers:
        master, pins = cells[register]
        if not sequential(master) or "D" not in pins:
            sys.exit(f"eco1_cone: {register} ({master}) is not a register with a D pin")
    # Walk back from each register's data pin to registers, latches, macros and pads, which stay in the
    # released layout, and to nets that the released layout already computes. Their outputs are the
    # leaves of the cone.
    cone = set()
    leaves = {}
    reused = 0
    data_nets = {cells[register][1]["D"] for register in registers}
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
        if sequential(master):
            leaves[net] = (name, pin)
            continue
        twin = released_nets.get(patched.key(net))
        if twin is not None and net not in data_nets:
            leaves[net] = released.drivers[twin]
            reused += 1
            continue
        cone.add(name)
        for input_pin, input_net in pins.items():
            if directions[(master, input_pin)] == "INPUT":
                stack.append(input_net)
    print(f"eco1_cone: {len(cone)} cells in the cone, {len(leaves)} leaf nets, {reused} of them computed in the "
          "released layout", flush=True)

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
        leaf_nets.add(released_cells[name][1][pin])
    for net in leaf_nets:
        readers[net] = readers.get(net, 0) + 1
    queue = []
    for register in registers:
        if register not in released_cells:
            sys.exit(f"eco1_cone: register {register} is not in the released netlist")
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
        for label, value in (("cells added", len(cone)), ("nets added", len(new_nets)),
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
        file.write("}\n")
    print(f"eco1_cone: wrote {args.output}", flush=True)


if __name__ == "__main__":
    main()
