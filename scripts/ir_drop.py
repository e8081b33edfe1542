#!/usr/bin/env python3
"""Static IR drop of every instance at 1.25 times the power-virus power, tile and top added."""

import argparse
import csv
import re
from pathlib import Path

from check_report import finish

parser = argparse.ArgumentParser()
parser.add_argument("--root", default="build/signoff", help="sign-off output holding LEVEL/ir/NET.voltage.csv")
parser.add_argument("--report", default="build/checks/ir_drop.txt")
arguments = parser.parse_args()

scale = 1.25
limit_pct = 3.0
timing_supply = 0.63
columns = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
title = f"Static IR drop at {scale} times the power-virus power, each tile instance with the top's drop at its landing"
lines = []
root = Path(arguments.root)

paths = {(level, rail): root / level / "ir" / f"{rail}.voltage.csv" for level in ["ifma_lane", "ifma"] for rail in ["VDD", "VSS"]}
missing = [str(path) for path in paths.values() if not path.is_file()]
if missing:
    finish(arguments.report, title, lines, "ir_drop_pct", None,
           ["cannot run: missing " + ", ".join(missing) + " (sign-off has not run the ir check at both levels)"])

# Supply of the sign-off solve
# Sign-off solves the grid at its power corner's supply and gives its limits in percent of it,
# so the drops here are in percent of the same voltage, read from its script beside each file.
supplies = set()
for level in ["ifma_lane", "ifma"]:
    script = root / level / "ir" / "VDD.tcl"
    found = re.search(r'set ::so::volts "([0-9.]+)"', script.read_text()) if script.is_file() else None
    if not found:
        finish(arguments.report, title, lines, "ir_drop_pct", None, [f"cannot run: no supply voltage in {script}"])
    supplies.add(float(found[1]))
if len(supplies) != 1:
    finish(arguments.report, title, lines, "ir_drop_pct", None,
           [f"cannot run: the levels were solved at different supplies {sorted(supplies)}"])
supply = supplies.pop()
rails = {"VDD": supply, "VSS": 0.0}


# Drop at each row of one level and rail: instance, location and volts
def read_drops(path, level_voltage):
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != columns:
            finish(arguments.report, title, lines, "ir_drop_pct", None, [f"cannot run: unknown header in {path}"])
        drops = []
        for number, row in enumerate(reader, start=2):
            try:
                drops.append((row[0].replace("\\", ""), float(row[3]), float(row[4]),
                              abs(float(row[5]) - level_voltage)))
            except (ValueError, IndexError):
                finish(arguments.report, title, lines, "ir_drop_pct", None,
                       [f"cannot run: unparsed line {number} in {path}"])
    if not drops:
        finish(arguments.report, title, lines, "ir_drop_pct", None, [f"cannot run: no rows in {path}"])
    return drops


# Worst per rail
failures = []
worst_pct = 0.0
lines.append(f"Drops are scaled by {scale} (a resistive grid is linear) and given in mV, in percent of the {supply} V")
lines.append(f"at which sign-off solved the grid and in percent of the {timing_supply} V at which timing is signed;")
lines.append(f"limit {limit_pct}% of each, so {1e3 * limit_pct / 100 * min(supply, timing_supply):.1f} mV.")
lines.append("A tile instance adds the top's drop at that tile's supply pins (the worst row of u_laneN in the")
lines.append("top's file) to the tile's own drop.")
lines.append("")
lines.append(f"{'rail':<5}{'where':<12}{'landing mV':>11}{'own mV':>8}{'total mV':>9}"
             f"{'% ' + format(supply, 'g') + ' V':>10}{'% ' + format(timing_supply, 'g') + ' V':>10}  worst instance")
for rail, level_voltage in rails.items():
    top = read_drops(paths["ifma", rail], level_voltage)
    tile = read_drops(paths["ifma_lane", rail], level_voltage)
    landings = {}
    own = []
    for instance, x, y, drop in top:
        if re.fullmatch(r"u_lane\d", instance):
            landings[instance] = max(landings.get(instance, 0.0), drop)
        else:
            own.append((drop, instance, x, y))
    if sorted(landings) != [f"u_lane{index}" for index in range(8)]:
        finish(arguments.report, title, lines, "ir_drop_pct", None,
               [f"cannot run: {paths['ifma', rail]} gives landings for {sorted(landings)}, not u_lane0 to u_lane7"])
    # A landing at exactly the ideal supply means the solver found no node under the tile's pins.
    unfed = [copy for copy, drop in landings.items() if drop == 0.0]
    if unfed:
        finish(arguments.report, title, lines, "ir_drop_pct", None,
               [f"cannot run: {paths['ifma', rail]} gives {', '.join(sorted(unfed))} exactly the ideal supply"])
    if not own:
        finish(arguments.report, title, lines, "ir_drop_pct", None, [f"cannot run: no top cells in {paths['ifma', rail]}"])

    drop, instance, x, y = max(own)
    results = [("top", 0.0, drop, f"{instance} ({x:g}, {y:g})")]
    tile_drop, tile_instance, tile_x, tile_y = max((drop, instance, x, y) for instance, x, y, drop in tile)
    for copy in sorted(landings):
        results.append((copy, landings[copy], tile_drop, f"{copy}/{tile_instance} ({tile_x:g}, {tile_y:g} in the tile)"))
    for where, landing, drop, instance in results:
        total = scale * (landing + drop)
        total_pct = 100 * total / supply
        timing_pct = 100 * total / timing_supply
        worst_pct = max(worst_pct, timing_pct)
        lines.append(f"{rail:<5}{where:<12}{1e3 * landing:>11.2f}{1e3 * drop:>8.2f}{1e3 * total:>9.2f}"
                     f"{total_pct:>10.3f}{timing_pct:>10.3f}  {instance}")
        if total_pct > limit_pct or timing_pct > limit_pct:
            failures.append(f"{rail} at {where} {1e3 * total:.2f} mV, {total_pct:.3f}% of {supply:g} V, "
                            f"{timing_pct:.3f}% of {timing_supply:g} V")
finish(arguments.report, title, lines, "ir_drop_pct", f"{worst_pct:.3f}", failures)
