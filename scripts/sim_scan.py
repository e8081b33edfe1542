#!/usr/bin/env python3
"""Scan shift simulation through every chain of a level's stitched netlist."""

import argparse
import os
import re
import subprocess
from pathlib import Path

from check_report import finish

parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=["ifma_lane", "ifma"], required=True)
parser.add_argument("--chains", help="chain report in place of the flow's")
parser.add_argument("--report")
parser.add_argument("--build")
arguments = parser.parse_args()

level = arguments.level
build = Path(arguments.build or f"build/checks/scan_{level}")
report = arguments.report or f"build/checks/sim_scan_{level}.txt"
title = f"Scan shift simulation of {level} (Icarus, the kit's cell models)"
figure = f"scan_chains_failing_{level}"
lines = []
kit = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"


def cannot_run(reason):
    finish(report, title, lines, figure, None, ["cannot run: " + reason])


# Final database when present, else the latest stage
def latest_database(name):
    final = Path(f"build/{name}/6_final.odb")
    if final.exists():
        return final
    stages = sorted(Path(f"build/{name}").glob("[0-9]*.odb"), key=lambda path: path.name)
    if not stages:
        cannot_run(f"no database in build/{name}")
    return stages[-1]


# Chain lengths from a flow report, each checked against its list of flops
def read_chains(path):
    if not Path(path).is_file():
        cannot_run(f"missing {path}")
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        if match := re.fullmatch(r"chain (\d+)(?: on \w+)?: scan_in\[(\d+)\] to scan_out\[(\d+)\], (\d+) flops", line):
            current = int(match[2])
            chains[current] = [int(match[4]), 0]
        elif line.startswith("  ") and current is not None and len(line.split()) == 3:
            chains[current][1] += 1
        elif line.strip():
            cannot_run(f"unparsed line in {path}: {line.strip()[:80]}")
    for port, (length, listed) in chains.items():
        if listed and length != listed:
            cannot_run(f"{path} gives chain {port} {length} flops but lists {listed}")
    if not chains:
        cannot_run(f"no chains in {path}")
    return {port: length for port, (length, _) in chains.items()}


# Netlist of a database, with every flavour mapped to the RVT models
def write_netlist(name, database):
    raw = build / f"{name}.raw.v"
    run = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", "scripts/write_netlist.tcl"],
                         env=os.environ | {"DATABASE": str(database), "NETLIST": str(raw)},
                         capture_output=True, text=True)
    (build / f"{name}.netlist.log").write_text(run.stdout + run.stderr)
    if run.returncode or not raw.is_file():
        cannot_run(f"write_verilog failed on {database}")
    text = re.sub(r"(_ASAP7_75t_)(SL|L)\b", r"\1R", raw.read_text())

    # Each flop output gets 10 ps. The kit's models have no delay, so a flop deeper in the
    # clock tree could otherwise take its neighbour's new value, by the simulator's event order.
    modules = []
    for body in text.split("endmodule")[:-1]:
        delays = []

        def delay(match):
            delays.append(f" assign #0.01 {match[1]} = flop_output_{len(delays)};")
            return f".QN(flop_output_{len(delays) - 1})"

        body = re.sub(r"\.QN\(([^()]+)\)", delay, body)
        modules.append(body + "\n".join(delays) + "\nendmodule\n")
    netlist = build / f"{name}.v"
    netlist.write_text("`timescale 1ns/1ps\n" + "".join(modules))
    return netlist


build.mkdir(parents=True, exist_ok=True)
tile_database = latest_database("ifma_lane")
tile_chains = read_chains(arguments.chains if arguments.chains and level == "ifma_lane"
                          else "build/ifma_lane/reports/scan_chains.txt")
netlists = [write_netlist("ifma_lane", tile_database)]
lines.append(f"Tile database: {tile_database}")
if level == "ifma_lane":
    chains = tile_chains
    ports = "  ifma_lane dut (.clk(clk), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));"
else:
    top_database = latest_database("ifma")
    lines.append(f"Top database: {top_database}")
    netlists.append(write_netlist("ifma", top_database))
    chains = read_chains(arguments.chains or "build/ifma/reports/scan_chains.txt")
    for tile in range(8):
        for chain, length in tile_chains.items():
            chains[4 * tile + chain] = length
    ports = ("  ifma dut (.clk(clk), .axi_clk(clk), .rst_n(1'b1), .axi_rst_n(1'b1), .scan_en(scan_en),\n"
             "    .scan_in(scan_in), .scan_out(scan_out));")
count = max(chains) + 1
if sorted(chains) != list(range(count)):
    cannot_run(f"chain ports {sorted(chains)} are not 0 to {count - 1}")
for database in [tile_database] + ([top_database] if level == "ifma" else []):
    if database.name != "6_final.odb":
        lines.append(f"note: {database} is not the final database")

# Compile and run
wrapper = build / "scan_dut.v"
wrapper.write_text(f"module scan_dut (input clk, input scan_en, input [{count - 1}:0] scan_in,\n"
                   f"  output [{count - 1}:0] scan_out);\n{ports}\nendmodule\n")
models = [kit / f"asap7sc7p5t_{group}_RVT_TT_201020.v" for group in ["AO", "INVBUF", "OA", "SIMPLE"]]
models.append(kit / "asap7sc7p5t_SEQ_RVT_TT_220101.v")
compile_run = subprocess.run(["iverilog", "-g2012", f"-Pscan_shift_tb.CHAINS={count}", "-s", "scan_shift_tb",
                              "-o", str(build / "sim"), "tests/scan_shift_tb.sv", str(wrapper),
                              *map(str, netlists), *map(str, models)], capture_output=True, text=True)
(build / "compile.log").write_text(compile_run.stdout + compile_run.stderr)
if compile_run.returncode:
    cannot_run(f"iverilog failed, see {build}/compile.log")
cycles = max(chains.values()) + 100
try:
    simulation = subprocess.run(["vvp", "-n", str(build / "sim"), f"+cycles={cycles}"], capture_output=True,
                                text=True, timeout=1800)
except subprocess.TimeoutExpired:
    cannot_run("vvp timed out")
(build / "simulation.log").write_text(simulation.stdout + simulation.stderr)

# Bits in and out by chain, port 0 last in each vector
inputs = [[] for _ in range(count)]
outputs = [[] for _ in range(count)]
ended = False
for line in simulation.stdout.splitlines():
    if match := re.fullmatch(rf"SHIFT (\d+) ([01]{{{count}}}) ([01xz]{{{count}}})", line):
        for port in range(count):
            inputs[port].append(match[2][count - 1 - port])
            outputs[port].append(match[3][count - 1 - port])
    elif line == f"END cycles {cycles}":
        ended = True
    elif not re.fullmatch(r".*\$finish called at \d+ \(\w+\)", line):
        cannot_run(f"unparsed simulator line: {line[:80]}")
if not ended or len(inputs[0]) != cycles:
    cannot_run(f"simulation did not finish, see {build}/simulation.log")

# Measured length: the one delay at which scan_out repeats scan_in to the end, at least 64 bits
failures = []
lines.append(f"Shifted {cycles} cycles at 10 ns with scan_en high; scan_in random, scan_out sampled before each edge.")
lines.append("SDFH has only QN, so a chain of odd length returns its input inverted.")
lines.append("")
lines.append(f"{'chain':>5} {'expected':>9} {'measured':>9} {'polarity':>9}  result")
passed = 0
for port in range(count):
    sent = "".join(inputs[port])
    inverted = sent.translate(str.maketrans("01", "10"))
    seen = "".join(outputs[port])
    measured = None
    for delay in range(1, cycles - 63):
        for polarity, pattern in (("true", sent), ("inverted", inverted)):
            if seen[delay:] == pattern[:cycles - delay]:
                measured = (delay, polarity)
                break
        if measured:
            break
    expected = chains[port]
    want = "inverted" if expected % 2 else "true"
    if measured == (expected, want):
        passed += 1
        result = "pass"
    elif measured:
        result = "FAIL"
        failures.append(f"chain {port} measured {measured[0]} {measured[1]}, expected {expected} {want}")
    else:
        result = "FAIL"
        failures.append(f"chain {port} never repeats its input")
    shown = measured or ("none", "-")
    lines.append(f"{port:>5} {expected:>9} {shown[0]:>9} {shown[1]:>9}  {result}")
finish(report, title, lines, figure, count - passed, failures)
