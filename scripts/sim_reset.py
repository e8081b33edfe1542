#!/usr/bin/env python3
"""Four-state reset simulation of the top in Icarus."""

import argparse
import json
import os
import re
import subprocess
from pathlib import Path

from check_report import finish

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="designs/ifma.json")
parser.add_argument("--bench", default="tests/reset_x_tb.sv")
parser.add_argument("--plusargs", default="", help="file of extra plusargs")
parser.add_argument("--build", default="build/checks/reset_x")
parser.add_argument("--report", default="build/checks/sim_reset.txt")
arguments = parser.parse_args()

title = "Four-state reset simulation of ifma (Icarus, RTL with the kit's clock gate model)"
lines = []
failures = []

# Sources
design = json.loads(Path(arguments.design).read_text())
gate_model = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
sources = [arguments.bench] + design["files"] + [str(gate_model)]
missing = [source for source in sources if not Path(source).is_file()]
if missing:
    finish(arguments.report, title, lines, "reset_unknown_samples", None,
           ["cannot run: missing " + ", ".join(missing)])
plusargs = Path(arguments.plusargs).read_text().split() if arguments.plusargs else []

# Compile and run
build = Path(arguments.build)
build.mkdir(parents=True, exist_ok=True)
include = [f"-I{folder}" for folder in design.get("inc", [])]
compile_run = subprocess.run(["iverilog", "-g2012", *include, "-s", "reset_x_tb", "-o", str(build / "sim"), *sources],
                             capture_output=True, text=True)
(build / "compile.log").write_text(compile_run.stdout + compile_run.stderr)
if compile_run.returncode:
    finish(arguments.report, title, lines, "reset_unknown_samples", None,
           [f"cannot run: iverilog failed, see {build}/compile.log"])
try:
    simulation = subprocess.run(["vvp", "-n", str(build / "sim"), *plusargs], capture_output=True, text=True,
                                timeout=900)
except subprocess.TimeoutExpired:
    finish(arguments.report, title, lines, "reset_unknown_samples", None, ["cannot run: vvp timed out"])
log = simulation.stdout + simulation.stderr
(build / "simulation.log").write_text(log)

# Parse
outputs = {}
traffic = {}
phases = []
ended = None
for line in log.splitlines():
    if match := re.fullmatch(r"OUTPUT (\w+) samples (\d+) unknown (\d+) first (-?\d+) last (-?\d+)", line):
        outputs[match[1]] = [int(value) for value in match.groups()[1:]]
    elif match := re.fullmatch(r"PHASE (\w+) from cycle (\d+)", line):
        phases.append(f"{match[1]} {match[2]}")
    elif match := re.fullmatch(r"TRAFFIC ops (\d+) results (\d+) writes (\d+) reads (\d+)", line):
        traffic = dict(zip(["ops", "results", "writes", "reads"], map(int, match.groups())))
    elif match := re.fullmatch(r"END cycles (\d+)", line):
        ended = int(match[1])
    elif re.fullmatch(r"RESET .*", line):
        lines.append("Resets: " + line[len("RESET "):] + ", both from power-up, then each alone in traffic")
    elif re.fullmatch(r"UNKNOWN .*|.*\$finish called at \d+ \(\w+\)", line):
        continue
    else:
        failures.append(f"unparsed simulator line: {line.strip()[:100]}")

expected = ["op_ready", "result_valid", "axi_awready", "axi_wready", "axi_bvalid", "axi_bresp",
            "axi_arready", "axi_rvalid", "axi_rresp"]
if simulation.returncode or ended is None:
    failures.append(f"simulation did not finish, see {build}/simulation.log")
for kind in ["ops", "results", "writes", "reads"]:
    if not traffic.get(kind):
        failures.append(f"no {kind} in the traffic")
for name in expected:
    if name not in outputs or outputs[name][0] == 0:
        failures.append(f"{name} never sampled")

# Results
lines.append("Phases from cycle: " + ", ".join(phases))
lines.append("Traffic: " + ", ".join(f"{count} {kind}" for kind, count in traffic.items()))
lines.append(f"Cycles: {ended}, each output sampled on every falling clk edge once its domain left reset")
lines.append("")
lines.append(f"{'output':<14}{'samples':>8}{'unknown':>9}{'first':>7}{'last':>6}")
total = 0
for name in expected:
    samples, unknown, first, last = outputs.get(name, [0, 0, -1, -1])
    total += unknown
    lines.append(f"{name:<14}{samples:>8}{unknown:>9}{first:>7}{last:>6}")
    if unknown:
        failures.append(f"{name} unknown in {unknown} cycles, first at cycle {first}")
finish(arguments.report, title, lines, "reset_unknown_samples", total, failures)
