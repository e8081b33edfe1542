#!/usr/bin/env python3
"""Flat timing and clock skew of the top with its eight tiles, in OpenSTA."""

import argparse
import hashlib
import json
import os
import re
import subprocess
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from check_report import finish

parser = argparse.ArgumentParser()
parser.add_argument("--judge", choices=["timing", "skew"], required=True)
parser.add_argument("--placed", action="store_true",
                    help="estimate on the latest placed databases, without parasitics")
parser.add_argument("--root", default="build", help="folder holding each level's build and signoff output")
parser.add_argument("--constraints", default="constraints", help="folder holding ifma_func.sdc and ifma_shift.sdc")
parser.add_argument("--report")
parser.add_argument("--jobs", type=int, default=2)
arguments = parser.parse_args()

levels = ["ifma", "ifma_lane"]
corners = ["slow", "fast"]
modes = ["func", "shift"]
skew_limit_ps = 100.0
root = Path(arguments.root)
kind = "placed" if arguments.placed else "routed"
build = Path("build/checks/flat") / kind
if arguments.constraints != "constraints":
    build = build / Path(arguments.constraints).name
build.mkdir(parents=True, exist_ok=True)
if arguments.judge == "timing":
    title = "Flat timing of ifma with its eight ifma_lane tiles (OpenSTA, one corner a session)"
    report, figure = "flat_timing.txt", "flat_worst_slack_ps"
else:
    title = "Flat clock skew of ifma with its eight ifma_lane tiles (OpenSTA, one corner a session)"
    report, figure = "flat_skew.txt", "flat_skew_ps"
report = arguments.report or f"build/checks/{report}"
lines = []


def cannot_run(reason):
    finish(report, title, lines, figure, None, ["cannot run: " + reason])


def openroad(script, log, **settings):
    run = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", script],
                         env=os.environ | settings, capture_output=True, text=True)
    Path(log).write_text(run.stdout + run.stderr)
    return run.returncode == 0


# Netlist and parasitics of each level
unrouted = [f"{root / level / '6_final.odb'} ({level} is not routed)" for level in levels
            if not (root / level / "6_final.odb").is_file() and not (root / "signoff" / level / "layout/final.v").is_file()]
if unrouted and not arguments.placed:
    cannot_run("missing " + " and ".join(unrouted) + ", and no sign-off netlist under " + str(root / "signoff"))
inputs = {}
for level in levels:
    if arguments.placed:
        stages = sorted((root / level).glob("3_place.odb")) or sorted((root / level).glob("[0-9]*.odb"))
        if not stages:
            cannot_run(f"no database in {root / level}")
        database = stages[-1]
        netlist = build / f"{level}.v"
        if not openroad("scripts/write_netlist.tcl", build / f"{level}.netlist.log",
                        DATABASE=str(database), NETLIST=str(netlist)):
            cannot_run(f"write_verilog failed on {database}")
        inputs[level] = {"source": str(database), "netlist": netlist, "spef": {corner: None for corner in corners}}
        continue

    signoff = root / "signoff" / level
    database = root / level / "6_final.odb"
    netlist = signoff / "layout/final.v"
    if netlist.is_file():
        source = str(signoff)
    elif database.is_file():
        source = str(database)
        netlist = build / f"{level}.v"
        if not openroad("scripts/write_netlist.tcl", build / f"{level}.netlist.log",
                        DATABASE=str(database), NETLIST=str(netlist)):
            cannot_run(f"write_verilog failed on {database}")
    else:
        cannot_run(f"missing {database} ({level} is not routed) and {netlist}")

    # Sign-off names its SPEF by its own corners (SS, TT, FF)
    spef_names = {"slow": ("slow", "SS"), "fast": ("fast", "FF")}
    found = sorted((signoff / "parasitics").glob("*.spef"))
    spef = {}
    for corner in corners:
        named = [path for path in found if path.stem in spef_names[corner]]
        if named:
            spef[corner] = named[0]
        elif len(found) == 1:
            spef[corner] = found[0]
        elif found:
            cannot_run(f"no SPEF named {corner} among {', '.join(map(str, found))}")
    if not spef:
        if not database.is_file():
            cannot_run(f"missing {database} to extract {level}'s parasitics")
        extracted = build / f"{level}.spef"
        if not openroad("scripts/extract_spef.tcl", build / f"{level}.spef.log",
                        DATABASE=str(database), SPEF=str(extracted)) or not extracted.is_file():
            cannot_run(f"extract_parasitics failed on {database}")
        spef = {corner: extracted for corner in corners}
    inputs[level] = {"source": source, "netlist": netlist, "spef": spef}

for level in levels:
    spef = inputs[level]["spef"]
    where = ", ".join(f"{corner} {path}" for corner, path in spef.items()) if spef["slow"] else "no SPEF"
    lines.append(f"{level}: {inputs[level]['source']} ({where})")
if arguments.placed:
    lines.append("note: estimate on placed databases, no SPEF and no clock tree; wires count as zero")


# One sta session for each mode and corner, kept while its inputs stay the same
def session(mode, corner):
    output = build / f"{mode}_{corner}.out"
    settings = {"MODE": mode, "CORNER": corner, "OUTPUT": str(output), "SDC": f"{arguments.constraints}/ifma_{mode}.sdc",
                "TOP_NETLIST": str(inputs["ifma"]["netlist"]), "TILE_NETLIST": str(inputs["ifma_lane"]["netlist"]),
                "TOP_SPEF": str(inputs["ifma"]["spef"][corner] or ""),
                "TILE_SPEF": str(inputs["ifma_lane"]["spef"][corner] or "")}
    files = [path for path in settings.values() if Path(path).is_file() and path != str(output)]
    files += ["scripts/flat_timing.tcl", "constraints/ifma.sdc"]
    key = hashlib.sha1(json.dumps(settings).encode() + b"".join(Path(path).read_bytes() for path in files)).hexdigest()
    stamp = output.with_suffix(".key")
    if output.is_file() and stamp.is_file() and stamp.read_text() == key:
        return output.read_text()
    output.unlink(missing_ok=True)
    run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "scripts/flat_timing.tcl"],
                         env=os.environ | settings, capture_output=True, text=True)
    output.with_suffix(".log").write_text(run.stdout + run.stderr)
    if run.returncode or not output.is_file():
        return None
    stamp.write_text(key)
    return output.read_text()


with ThreadPoolExecutor(arguments.jobs) as pool:
    runs = {(mode, corner): pool.submit(session, mode, corner) for mode in modes for corner in corners}
results = {}
for (mode, corner), future in runs.items():
    text = future.result()
    if text is None or not text.endswith("END\n"):
        cannot_run(f"the {mode} {corner} session failed, see {build}/{mode}_{corner}.log")
    results[mode, corner] = {"slack": {}, "arrival": {}}
    for line in text.splitlines():
        if match := re.fullmatch(r"SLACK (max|min) (-?[\d.]+) (-?[\d.]+)", line):
            results[mode, corner]["slack"][match[1]] = (float(match[2]), float(match[3]))
        elif match := re.fullmatch(r"ARRIVAL (\w+) (max|min) (\d+) (-?[\d.]+) (-?[\d.]+) (\S+) (\S+)", line):
            results[mode, corner]["arrival"][match[1], match[2]] = (int(match[3]), float(match[4]),
                                                                    float(match[5]), match[6], match[7])
        elif line != "END":
            cannot_run(f"unparsed line in {build}/{mode}_{corner}.out: {line[:80]}")

failures = []
if arguments.judge == "timing":
    lines.append("")
    lines.append(f"{'mode':<6}{'corner':<7}{'setup WNS':>10}{'setup TNS':>14}{'hold WNS':>10}{'hold TNS':>14}  (ps)")
    worst = None
    for (mode, corner), result in results.items():
        if set(result["slack"]) != {"max", "min"}:
            cannot_run(f"no slack from the {mode} {corner} session")
        setup, hold = result["slack"]["max"], result["slack"]["min"]
        lines.append(f"{mode:<6}{corner:<7}{setup[0]:>10.1f}{setup[1]:>14.1f}{hold[0]:>10.1f}{hold[1]:>14.1f}")
        for check, (wns, tns) in (("setup", setup), ("hold", hold)):
            worst = wns if worst is None else min(worst, wns)
            if wns < 0 or tns < 0:
                failures.append(f"{check} {mode} {corner} WNS {wns:.1f} TNS {tns:.1f} ps")
    lines.append(f"Worst paths of each session: {build}/MODE_CORNER.paths")
    finish(report, title, lines, figure, f"{worst:.1f}", failures)

# Skew in every session, from the late and from the early arrivals
lines.append("")
lines.append("Latest minus earliest clock arrival at the clock pins of every flop, clock gates left out,")
lines.append("taken once from the late and once from the early arrivals; limit {:.0f} ps.".format(skew_limit_ps))
lines.append(f"{'mode':<6}{'clock':<9}{'corner':<7}{'flops':>7}{'side':>6}{'earliest':>10}{'latest':>9}{'skew':>8}"
             "  earliest and latest flop")
worst = None
for mode in modes:
    for corner in corners:
        arrivals = results[mode, corner]["arrival"]
        for clock in ["clk", "axi_clk"]:
            for side in ["max", "min"]:
                if (clock, side) not in arrivals:
                    cannot_run(f"no arrivals of {clock} from the {mode} {corner} session")
                count, earliest, latest, early_pin, late_pin = arrivals[clock, side]
                skew = latest - earliest
                worst = skew if worst is None else max(worst, skew)
                lines.append(f"{mode:<6}{clock:<9}{corner:<7}{count:>7}{'late' if side == 'max' else 'early':>6}"
                             f"{earliest:>10.1f}{latest:>9.1f}{skew:>8.1f}  {early_pin} {late_pin}")
                if skew > skew_limit_ps:
                    failures.append(f"{mode} {clock} {corner} {'late' if side == 'max' else 'early'} skew {skew:.1f} ps")
finish(report, title, lines, figure, f"{worst:.1f}", failures)
