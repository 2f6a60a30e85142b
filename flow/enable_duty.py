#!/usr/bin/env python3
# Register bank enable duty

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

FLOW = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(FLOW)
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
SRAM_MODELS = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_1P_256x16_c2_bm_bist.v",
               "RM_IHPSG13_1P_256x48_c2_bm_bist.v", "RM_IHPSG13_1P_512x64_c2_bm_bist.v"]
BENCH_FILES = ["bench_pkg.sv", "scoreboard_pkg.sv", "link_partner_pkg.sv", "lane_partner.sv", "bench_if.sv",
               "spi_host_pkg.sv", "chip_tests_pkg.sv", "sibillini_tb.sv"]
CLOCKS = {"core_clk": "sibillini_tb.dut.core_clk", "lane_clk": "sibillini_tb.dut.lane_clk"}
CORE_SCOPE = "sibillini_tb.dut.u_core."
INDEX = re.compile(r"\[\d+\]|\(\d+\)")


def fail(message):
    print(f"enable_duty: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def bank_of(name):
    return INDEX.sub("", name)


def copy_of(name):
    # one copy per port: keep the port index only
    match = re.match(r"(u_core\.g_port\[\d+\])\.", name)
    return match.group(1) if match else "u_core"


def build(source, out, threads):
    rtl = os.path.join(source, "rtl")
    bench = os.path.join(source, "tb")
    for folder in (rtl, bench):
        if not os.path.isdir(folder):
            fail(f"missing {folder}")
    package = os.path.join(rtl, "sibillini_pkg.sv")
    rtl_files = [package] + sorted(os.path.join(rtl, name) for name in os.listdir(rtl)
                                   if name.endswith(".sv") and name != "sibillini_pkg.sv")
    sram_files = [os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog", name) for name in SRAM_MODELS]
    bench_files = [os.path.join(bench, name) for name in BENCH_FILES]
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "--trace", "--trace-max-array", "1000000", "--trace-max-width", "1000000",
               "--Mdir", os.path.join(out, "obj"), "--cc", "--exe", "--build", "-j", str(threads),
               "--prefix", "Vduty", "--top-module", "sibillini_tb", "-o", "duty",
               "--x-initial", "unique", "--x-assign", "unique", "-O1", "-CFLAGS", "-O1",
               f"-I{bench}", f"-I{rtl}", os.path.join(FLOW, "enable_duty_cells.sv"),
               *sram_files, *rtl_files, *bench_files, os.path.join(FLOW, "enable_duty_main.cpp")]
    print(f"enable_duty: building the RTL simulation in {out}/obj", flush=True)
    with open(os.path.join(out, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"the simulation build failed, see {out}/build.log")
    return os.path.join(out, "obj", "duty")


def simulate(binary, out, name, extra):
    command = [binary, "+verilator+seed+1", "+test=workload", "+period_ns=8.474", *extra]
    log_path = os.path.join(out, f"{name}.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=1200)
    with open(log_path) as log:
        text = log.read()
    if result.returncode != 0 or "BENCH PASS" not in text.splitlines():
        fail(f"the workload test did not pass, see {log_path}")
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M))
    for key in ("window_start_ns", "replay_end_ns"):
        if key not in figures:
            fail(f"the workload test printed no {key}, see {log_path}")
    return float(figures["window_start_ns"]), float(figures["replay_end_ns"])


def read_header(trace):
    scopes, signals, clock_codes, timescale_ps = [], defaultdict(list), {}, None
    units_ps = {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1e6}
    for line in trace:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            match = re.match(r"(\d+)\s*(fs|ps|ns|us)", " ".join(words[1:]))
            if not match:
                fail(f"cannot read the timescale {line.strip()}")
            timescale_ps = int(match.group(1)) * units_ps[match.group(2)]
        elif words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            width, code, name = int(words[2]), words[3], words[4]
            full = ".".join(scopes[1:] + [name])
            for clock, path in CLOCKS.items():
                if full == path:
                    clock_codes[code] = clock
            if full.startswith(CORE_SCOPE) and words[1] != "real":
                local = full[len("sibillini_tb.dut."):]
                signals[code].append((bank_of(local), copy_of(local), width))
        elif words[0] == "$enddefinitions":
            if timescale_ps is None:
                fail("the trace has no timescale")
            return signals, clock_codes, timescale_ps
    fail("the trace has no $enddefinitions")


def measure(trace_path, from_ns, to_ns):
    with open(trace_path) as trace:
        signals, clock_codes, timescale_ps = read_header(trace)
        if sorted(clock_codes.values()) != sorted(CLOCKS):
            fail("the trace lacks the core_clk or lane_clk pin")

        # count edges and changes per timestamp
        edges = defaultdict(int)
        changed = defaultdict(lambda: defaultdict(int))
        toggles = defaultdict(lambda: defaultdict(int))
        values, clock_values = {}, {}
        stamp_changes, now_ns, first = [], None, True

        def close_stamp():
            if now_ns is None or first or not (from_ns < now_ns <= to_ns):
                return
            edge_clocks = [clock for clock, rising in stamp_edges.items() if rising]
            clock = "core_clk" if "core_clk" in edge_clocks else edge_clocks[0] if edge_clocks else "other"
            edges[clock] += 1
            seen = set()
            for bank, copy, bits in stamp_changes:
                toggles[bank][clock] += bits
                if (bank, copy) not in seen:
                    seen.add((bank, copy))
                    changed[(bank, copy)][clock] += 1

        stamp_edges = {}
        for line in trace:
            if line[0] == "#":
                close_stamp()
                if now_ns is not None:
                    first = False
                now_ns = int(line[1:]) * timescale_ps / 1000.0
                stamp_changes, stamp_edges = [], {}
                continue
            if line[0] == "b":
                text, code = line[1:].split()
            elif line[0] in "01xz":
                text, code = line[0], line[1:].strip()
            else:
                continue
            value = int(text.replace("x", "0").replace("z", "0"), 2)
            if code in clock_codes:
                clock = clock_codes[code]
                stamp_edges[clock] = clock_values.get(clock) == 0 and value == 1
                clock_values[clock] = value
            if code in signals:
                old = values.get(code)
                values[code] = value
                if old is not None and old != value:
                    bits = bin(old ^ value).count("1")
                    for bank, copy, _ in signals[code]:
                        stamp_changes.append((bank, copy, bits))
        close_stamp()

    # collect bits per copy
    bits = defaultdict(int)
    for entries in signals.values():
        for bank, copy, width in entries:
            bits[(bank, copy)] += width
    return edges, changed, toggles, bits


def write_table(path, trace_path, from_ns, to_ns, edges, changed, toggles, bits):
    banks = defaultdict(list)
    for bank, copy in bits:
        banks[bank].append(copy)
    with open(path, "w") as table:
        table.write(f"# enable_duty.py from {trace_path}, window {from_ns:.0f} ns to {to_ns:.0f} ns, "
                    f"{edges['core_clk']} core_clk and {edges['lane_clk']} lane_clk rising edges\n")
        table.write("bank\tclock\tcopies\tbits\tduty\tbit_duty\tother_changes\n")
        for bank in sorted(banks):
            copies = banks[bank]
            by_clock = defaultdict(int)
            for copy in copies:
                for clock, count in changed[(bank, copy)].items():
                    by_clock[clock] += count
            clock = "lane_clk" if by_clock["lane_clk"] > by_clock["core_clk"] else "core_clk"
            total_bits = sum(bits[(bank, copy)] for copy in copies)
            duty = sum(bits[(bank, copy)] * changed[(bank, copy)][clock] for copy in copies) / total_bits / edges[clock]
            bit_duty = toggles[bank][clock] / total_bits / edges[clock]
            # a bank that never changes shows no clock
            if not by_clock["lane_clk"] and not by_clock["core_clk"]:
                clock = "-"
            table.write(f"{bank}\t{clock}\t{len(copies)}\t{total_bits}\t{duty:.4f}\t{bit_duty:.4f}\t"
                        f"{by_clock['other']}\n")


def main():
    parser = argparse.ArgumentParser(description="Measure each register bank's change duty in the workload window.")
    parser.add_argument("--source", default=os.path.join(ROOT, "build/eco2/source"), help="RTL and bench copy")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/power-duty"), help="work folder")
    parser.add_argument("--table", help="duty table (default OUT/duty.tsv)")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--reuse", action="store_true", help="reuse the built simulation")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    table = args.table or os.path.join(args.out, "duty.tsv")

    # build the RTL simulation
    binary = os.path.join(args.out, "obj", "duty")
    if not (args.reuse and os.path.exists(binary)):
        binary = build(args.source, args.out, args.threads)

    # find the window, then trace it
    from_ns, to_ns = simulate(binary, args.out, "window", [])
    print(f"enable_duty: window {from_ns:.0f} ns to {to_ns:.0f} ns", flush=True)
    trace_path = os.path.join(args.out, "window.vcd")
    margin_ns = 100.0
    traced = simulate(binary, args.out, "trace", [f"+duty_from_ns={from_ns - margin_ns}", f"+duty_to_ns={to_ns}",
                                                  f"+duty_trace={trace_path}"])
    if traced != (from_ns, to_ns):
        fail(f"the traced run printed another window {traced}")

    # count changes on each clock edge
    print(f"enable_duty: reading {trace_path}", flush=True)
    edges, changed, toggles, bits = measure(trace_path, from_ns, to_ns)
    expected = (to_ns - from_ns) / 8.474
    if abs(edges["core_clk"] - expected) > 2:
        fail(f"{edges['core_clk']} core_clk edges in the window, {expected:.0f} expected")
    write_table(table, trace_path, from_ns, to_ns, edges, changed, toggles, bits)
    print(f"enable_duty: {edges['core_clk']} core_clk edges, {edges['lane_clk']} lane_clk edges, "
          f"{edges['other']} other instants; wrote {table}", flush=True)


if __name__ == "__main__":
    main()
