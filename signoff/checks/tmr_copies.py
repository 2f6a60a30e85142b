#!/usr/bin/env python3
# Triplicated registers in a netlist

import argparse
import collections
import glob
import os
import re
import sys

COPY_SIGNAL = re.compile(r"\b(\w+)_copy_([abc])\b")
COPY_BLOCK = re.compile(r"\b(g_\w*copy)\[(\d+)\]")


class CheckFailed(Exception):
    pass


def rtl_names(folder):
    """Copy signals (NAME_copy_a) and copy generate blocks (g_..._copy) that the RTL declares, by module."""
    names = {}
    files = sorted(glob.glob(os.path.join(folder, "*.sv")))
    if not files:
        raise CheckFailed(f"no RTL in {folder}")
    for path in files:
        text = open(path).read()
        module = re.search(r"^\s*module\s+(\w+)", text, re.M)
        if not module:
            continue
        for match in re.finditer(r"^\s*(?:logic|\w+_t)\b[^;]*?\b(\w+)_copy_a\s*;", text, re.M):
            names[f"{match[1]}_copy"] = module[1]
        for match in re.finditer(r"begin\s*:\s*(g_\w*copy)\b", text):
            names[match[1]] = module[1]
    if not names:
        raise CheckFailed(f"the RTL in {folder} declares no copy registers")
    return names


def register_cells(liberty_files):
    cells = set()
    for path in liberty_files:
        if not os.path.isfile(path):
            raise CheckFailed(f"missing Liberty {path}")
        current = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                current = match[1]
            elif current and re.match(r"\s*(ff|latch)\s*\(", line):
                cells.add(current)
    if not cells:
        raise CheckFailed("the Liberty files hold no register cell")
    return cells


def netlist_registers(path, cells):
    if not os.path.isfile(path):
        raise CheckFailed(f"missing netlist {path}")
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    registers = []
    modules = 0
    for line in open(path):
        if line.lstrip().startswith("module "):
            modules += 1
        match = instance.match(line)
        if match and match[1] in cells:
            registers.append(match[2].lstrip("\\"))
    if modules != 1:
        raise CheckFailed(f"{path} has {modules} modules; the check reads a flat netlist")
    if not registers:
        raise CheckFailed(f"{path} has no register instance")
    return registers


def group(registers):
    """Copies of each register bit, keyed by the name with its copy letter or index taken out."""
    groups = collections.defaultdict(dict)
    for name in registers:
        # Synthesis appends '$' and the register kind to a bit's name, so the name is what precedes it.
        base = name.split("$")[0]
        signals = list(COPY_SIGNAL.finditer(base))
        blocks = list(COPY_BLOCK.finditer(base))
        if signals:
            last = signals[-1]
            key = base[:last.start()] + f"{last[1]}_copy_*" + base[last.end():]
            groups[key][last[2]] = name
            kind = f"{last[1]}_copy"
        elif blocks:
            last = blocks[-1]
            key = base[:last.start()] + f"{last[1]}[*]" + base[last.end():]
            groups[key][last[2]] = name
            kind = last[1]
        else:
            continue
        groups[key]["kind"] = kind
    return groups


def main():
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    parser = argparse.ArgumentParser(description="every triplicated register bit has three registers")
    parser.add_argument("netlist", nargs="?", default="build/release/flow/results/final.v")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--liberty", action="append", default=None)
    parser.add_argument("--out", default="build/checks/tmr_copies.txt")
    options = parser.parse_args()
    liberty = options.liberty or [f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    print(f"tmr_copies: netlist {options.netlist}, RTL {options.rtl}")

    expected = rtl_names(options.rtl)
    print(f"tmr_copies: RTL copy names: {', '.join(f'{name} ({module})' for name, module in sorted(expected.items()))}")
    registers = netlist_registers(options.netlist, register_cells(liberty))
    groups = group(registers)
    print(f"tmr_copies: {len(registers)} registers, {len(groups)} triplicated bits")

    # judge each bit and each RTL name
    failures = []
    per_scope = collections.defaultdict(lambda: [0, 0])
    seen = {copies["kind"] for copies in groups.values()}
    for key, copies in sorted(groups.items()):
        kind = copies.pop("kind")
        scope = key.rsplit(".", 1)[0] if "." in key else "(top)"
        per_scope[(scope, expected.get(kind, "?"))][0] += 1
        letters = sorted(copies)
        if kind not in expected:
            failures.append(f"{key}: '{kind}' is no copy name of the RTL")
        elif letters not in (["a", "b", "c"], ["0", "1", "2"]):
            per_scope[(scope, expected[kind])][1] += 1
            failures.append(f"{key}: copies {','.join(letters)} only")
    for name, module in sorted(expected.items()):
        if name not in seen:
            failures.append(f"no register of the RTL's {name} ({module}) in the netlist")

    # report per module instance
    lines = [f"{'bits':>5} {'short':>5}  module  instance"]
    for (scope, module), (bits, short) in sorted(per_scope.items()):
        lines.append(f"{bits:>5} {short:>5}  {module}  {scope}")
    lines += [f"FAIL: {failure}" for failure in failures[:50]]
    if len(failures) > 50:
        lines.append(f"FAIL: and {len(failures) - 50} more")
    lines.append(f"{len(groups) - sum(short for _, short in per_scope.values())} of {len(groups)} triplicated bits complete")
    lines.append("FAIL" if failures else "PASS")
    os.makedirs(os.path.dirname(options.out) or ".", exist_ok=True)
    open(options.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckFailed as error:
        print(f"tmr_copies: FAIL: {error}")
        sys.exit(1)
