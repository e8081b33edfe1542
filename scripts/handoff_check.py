#!/usr/bin/env python3
"""Read each level's hand-off views back with the tool that consumes them."""

import argparse
import csv
import re
import subprocess
import sys
import time
from pathlib import Path

LEVELS = ("ifma_lane", "ifma")
TILE = "ifma_lane"
CORNERS = ("slow", "typical", "fast")
PROCESSES = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ("func", "shift")
SPARE_ROLES = ("nand2", "nor2", "inv0", "inv1", "buf", "aoi22", "oai22", "xor2", "flop", "tiehi", "tielo")
SPARE_HEADER = ["instance", "cell", "group", "x_um", "y_um", "orientation"]
ORIENTATIONS = ("R0", "R90", "R180", "R270", "MX", "MY", "MXR90", "MYR90")
TIMEOUT = 1800
THREADS = 4


def view_files(level):
    files = {
        "gds": f"{level}.gds",
        "lef": f"{level}.lef",
        "netlist": f"{level}.v",
        "netlist_pg": f"{level}_pg.v",
    }
    for corner in CORNERS:
        files[f"lib_{corner}"] = f"{level}_{corner}.lib"
        files[f"spef_{corner}"] = f"{level}_{corner}.spef"
    for mode in MODES:
        files[f"sdc_{mode}"] = f"{level}_{mode}.sdc"
    files["spares"] = f"{level}_spares.csv"
    return files


class Part:
    """One tool reading some views: what it read, what it found wrong, how long it took."""

    def __init__(self, level, name):
        self.level = level
        self.name = name
        self.facts = []
        self.faults = []
        self.seconds = 0.0

    def fault(self, text):
        self.faults.append(text)


# Kit files from the level's own settings
def kit_files(level):
    script = (
        f"source flow/{level}/setup.tcl; source flow/lib/libraries.tcl\n"
        "puts $tech_lef; puts [join $cell_lefs { }]; puts [join $liberty_files(slow) { }]\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise RuntimeError(f"the kit's file lists for {level} could not be read: {result.stderr.strip()}")
    tech_lef, cell_lefs, slow_libs = result.stdout.splitlines()[:3]
    libs = {corner: [lib.replace("_SS_", f"_{PROCESSES[corner]}_") for lib in slow_libs.split()] for corner in CORNERS}
    return tech_lef, cell_lefs.split(), libs


# LEF macros and their pins, for blackboxes and the link wrapper
def lef_macros(path):
    macros = {}
    macro = pin = None
    for line in Path(path).read_text(errors="replace").splitlines():
        words = line.split()
        if not words:
            continue
        if macro is None:
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                macros[macro] = {"pins": [], "complete": False, "size": None, "origin": (0.0, 0.0)}
            continue
        if pin is None:
            if words[0] in ("SIZE", "ORIGIN") and len(words) > 2:
                try:
                    numbers = (float(words[1]), float(words[3 if words[0] == "SIZE" else 2]))
                except (ValueError, IndexError):
                    continue
                macros[macro][words[0].lower()] = numbers
            elif words[0] == "PIN" and len(words) > 1:
                pin = {"name": words[1], "direction": "INOUT", "use": "SIGNAL"}
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macros[macro]["complete"] = True
                macro = None
            continue
        if words[0] == "DIRECTION" and len(words) > 1:
            pin["direction"] = words[1]
        elif words[0] == "USE" and len(words) > 1:
            pin["use"] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
            macros[macro]["pins"].append(pin)
            pin = None
    return macros


def port_declarations(pins):
    """Verilog port names and declarations, with bus bits gathered into vectors."""
    keywords = {"INPUT": "input", "OUTPUT": "output"}
    ports = {}
    for pin in pins:
        match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*)\[(\d+)\]", pin["name"])
        base, index = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        entry = ports.setdefault(base, {"direction": keywords.get(pin["direction"], "inout"), "indices": []})
        if index is not None:
            entry["indices"].append(index)
    declarations = []
    for base, entry in ports.items():
        width = f"[{max(entry['indices'])}:{min(entry['indices'])}] " if entry["indices"] else ""
        declarations.append(f"  {entry['direction']} {width}{base};")
    return list(ports), declarations


def blackbox_modules(lef_paths):
    text = []
    for path in lef_paths:
        for name, macro in lef_macros(path).items():
            ports, declarations = port_declarations(macro["pins"])
            text.append(f"(* blackbox *)\nmodule {name} ({', '.join(ports)});")
            text.extend(declarations)
            text.append("endmodule\n")
    return "\n".join(text)


# Run one tool on a generated script and read its markers
# Lines between '@@ begin' and '@@ end' come from reading a hand-off view, where any warning
# or error is a fault. '@@ fact' and '@@ fault' lines are the script's own findings.
def run_tool(part, work, command, script_name, script):
    script_path = work / script_name
    script_path.write_text(script)
    log_path = work / (script_path.stem + ".log")
    try:
        result = subprocess.run(command + [str(script_path)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=TIMEOUT)
        output = result.stdout.decode(errors="replace")
        returncode = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace")
        log_path.write_text(output)
        part.fault(f"{command[0]} timed out after {TIMEOUT} s, see {log_path}")
        return output
    except OSError as error:
        part.fault(f"{command[0]} could not be started: {error}")
        return ""
    log_path.write_text(output)
    reading = None
    done = False
    for line in output.splitlines():
        marker = re.match(r"^@@ (\w+) ?(.*)$", line)
        if marker:
            kind, rest = marker.groups()
            if kind == "begin":
                reading = rest
            elif kind == "end":
                reading = None
            elif kind == "fact":
                part.facts.append(rest)
            elif kind == "fault":
                part.fault(rest)
            elif kind == "done":
                done = True
            continue
        if reading and re.search(r"\b(warning|error)\b", line, re.IGNORECASE):
            part.fault(f"reading {reading}: {line.strip()}")
    if returncode != 0:
        part.fault(f"{command[0]} exited with {returncode}, see {log_path}")
    if not done:
        part.fault(f"{command[0]} did not reach the end of its script, see {log_path}")
    return output


TCL_HELPERS = """\
proc fact {args} { puts "@@ fact [join $args]" }
proc fault {text} { puts "@@ fault $text" }
proc begin {label} { puts "@@ begin $label" }
proc end {label} { puts "@@ end $label" }
"""


def tcl_list(paths):
    return "{" + " ".join(str(path) for path in paths) + "}"


# GDS into KLayout
def check_gds(part, path):
    try:
        import klayout.db as kdb
    except ImportError as error:
        part.fault(f"KLayout's Python module is missing: {error}")
        return
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except Exception as error:  # KLayout raises its own RuntimeError types
        part.fault(f"KLayout could not read {path}: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    part.facts.append(f"top cells {' '.join(tops)}, {layout.cells()} cells, {layout.layers()} layers")
    if tops != [part.level]:
        part.fault(f"the top cell is {' '.join(tops) or 'missing'}, not {part.level}")
    if layout.layers() == 0:
        part.fault("the GDS has no layers")
    else:
        box = layout.top_cells()[0].dbbox()
        part.facts.append(f"extent {box.width():.3f} x {box.height():.3f} um")


# LEF and Liberty into OpenROAD, and a wrapper linked against both
def check_abstract(part, work, files, level, tech_lef):
    lef = files["lef"]
    macros = lef_macros(lef)
    wrapper = work / f"{level}_wrapper.v"
    if level in macros and macros[level]["complete"]:
        signal = [pin for pin in macros[level]["pins"] if pin["use"] not in ("POWER", "GROUND")]
        ports, declarations = port_declarations(signal)
        connections = ", ".join(f".{port}({port})" for port in ports)
        wrapper.write_text(
            f"module handoff_wrapper ({', '.join(ports)});\n" + "\n".join(declarations)
            + f"\n  {level} u_{level} ({connections});\nendmodule\n"
        )
    else:
        wrapper = None
        part.fault(f"{lef} has no complete MACRO {level}, so no wrapper is linked")
    libs = {corner: files[f"lib_{corner}"] for corner in CORNERS}
    script = TCL_HELPERS + f"""
if {{[catch {{
  read_lef {tech_lef}
  begin "LEF {lef}"
  read_lef {lef}
  end lef
  set master NULL
  foreach lib [[ord::get_db] getLibs] {{
    if {{[$lib findMaster {level}] ne "NULL"}} {{
      set master [$lib findMaster {level}]
    }}
  }}
  set lef_pins {{}}
  set supply_pins {{}}
  if {{$master eq "NULL"}} {{
    fault "the LEF has no macro {level}"
  }} else {{
    set counts [dict create SIGNAL 0 CLOCK 0 POWER 0 GROUND 0]
    foreach mterm [$master getMTerms] {{
      dict incr counts [$mterm getSigType]
      if {{[$mterm getSigType] in {{POWER GROUND}}}} {{
        lappend supply_pins [$mterm getName]
      }} else {{
        lappend lef_pins [$mterm getName]
      }}
    }}
    set obstruction_layers [lsort -unique [lmap box [$master getObstructions] {{[$box getTechLayer] getName}}]]
    set size "[ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um"
    set supplies "[dict get $counts POWER] power and [dict get $counts GROUND] ground pins"
    set obstructions "[llength [$master getObstructions]] obstructions on $obstruction_layers"
    fact "LEF macro {level} [$master getType] $size, [llength $lef_pins] signal pins, $supplies, $obstructions"
    if {{[llength $lef_pins] == 0}} {{ fault "the LEF macro has no signal pins" }}
    if {{[dict get $counts POWER] == 0 || [dict get $counts GROUND] == 0}} {{ fault "the LEF macro lacks a power or ground pin" }}
    if {{[llength [$master getObstructions]] == 0}} {{ fault "the LEF macro has no obstructions" }}
  }}
  set lef_pins [lsort $lef_pins]
  foreach {{corner file}} {{{" ".join(f"{corner} {path}" for corner, path in libs.items())}}} {{
    begin "Liberty $file"
    read_liberty $file
    end liberty
    set cell [get_lib_cells -quiet {level}_$corner/{level}]
    if {{$cell eq ""}} {{
      fault "$file has no cell {level} in library {level}_$corner"
      continue
    }}
    # write_timing_model gives the supplies as plain input pins, which are set apart here.
    set lib_pins {{}}
    set lib_supplies {{}}
    foreach pin [get_lib_pins {level}_$corner/{level}/*] {{
      if {{[$pin is_bus] || [$pin is_bundle] || [$pin is_pwr_gnd]}} continue
      if {{[get_name $pin] in $supply_pins}} {{
        lappend lib_supplies [get_name $pin]
      }} else {{
        lappend lib_pins [get_name $pin]
      }}
    }}
    set arcs [llength [$cell timing_arc_sets]]
    fact "Liberty $corner: cell {level}, [llength $lib_pins] signal pins and [lsort $lib_supplies] as plain pins, $arcs timing arc sets"
    if {{$arcs == 0}} {{ fault "$file has no timing arcs" }}
    if {{[lsort $lib_pins] ne $lef_pins}} {{
      fault "$file has [llength $lib_pins] pins against the LEF's [llength $lef_pins], or other names"
    }}
  }}
  if {{{1 if wrapper else 0}}} {{
    begin "wrapper around {level}"
    read_verilog {wrapper}
    link_design handoff_wrapper
    end link
    set inst [[ord::get_db_block] findInst u_{level}]
    set connected 0
    foreach iterm [$inst getITerms] {{
      if {{[$iterm getNet] ne "NULL"}} {{ incr connected }}
    }}
    set timing_cell [get_name [get_lib_cells -of_objects [get_cells u_{level}]]]
    fact "linked a wrapper: u_{level} is [[$inst getMaster] getName] with $connected pins connected, timing cell $timing_cell"
    if {{$connected != [llength $lef_pins]}} {{ fault "the wrapper connected $connected of [llength $lef_pins] pins" }}
  }}
  puts "@@ done"
}} message]}} {{
  fault "OpenROAD stopped: $message"
  exit 1
}}
"""
    run_tool(part, work, ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(THREADS)],
             f"{level}_abstract.tcl", script)


# Netlists into Yosys, the plain one against the kit's Liberty and the one with supplies
# against blackboxes made from the LEF abstracts
def check_netlists(part, work, files, level, cell_lefs, libs, root):
    tile_lib = root / TILE / f"{TILE}_slow.lib"
    tile_lef = root / TILE / f"{TILE}.lef"
    stubs = work / f"{level}_blackboxes.v"
    stub_lefs = list(cell_lefs) + ([tile_lef] if level != TILE else [])
    for path in stub_lefs:
        if not Path(path).is_file():
            part.fault(f"{path} is missing, so the netlist with supplies cannot be read")
            return
    stubs.write_text(blackbox_modules(stub_lefs))
    lines = [f"read_liberty -lib {lib}" for lib in libs["slow"]]
    if level != TILE:
        lines.append(f"read_liberty -lib {tile_lib}")
    lines += [
        f"log @@ begin netlist {files['netlist']}",
        f"read_verilog {files['netlist']}",
        f"hierarchy -check -top {level}",
        "log @@ end",
        "log @@ count plain",
        "select -count t:*",
        "design -reset",
        f"read_verilog -lib {stubs}",
        f"log @@ begin netlist {files['netlist_pg']}",
        f"read_verilog {files['netlist_pg']}",
        f"hierarchy -check -top {level}",
        "log @@ end",
        "log @@ count supplied",
        "select -count t:*",
        "log @@ count VDD",
        "select -count w:VDD %x:+[VDD] w:VDD %d",
        "log @@ count VSS",
        "select -count w:VSS %x:+[VSS] w:VSS %d",
        "log @@ done",
    ]
    output = run_tool(part, work, ["yosys", "-s"], f"{level}_netlists.ys", "\n".join(lines) + "\n")
    counts = {}
    label = None
    for line in output.splitlines():
        marker = re.match(r"^@@ count (\w+)", line)
        if marker:
            label = marker.group(1)
            continue
        number = re.match(r"^(\d+) objects\.", line.strip())
        if label and number:
            counts[label] = int(number.group(1))
            label = None
    if set(counts) != {"plain", "supplied", "VDD", "VSS"}:
        part.fault(f"Yosys gave no cell counts for every netlist: {counts}")
        return
    part.facts.append(f"{files['netlist'].name}: {counts['plain']} cells against the kit's Liberty"
                      + (f" and {TILE}_slow.lib" if level != TILE else ""))
    part.facts.append(f"{files['netlist_pg'].name}: {counts['supplied']} cells, {counts['VDD']} on VDD, "
                      f"{counts['VSS']} on VSS")
    if counts["plain"] == 0:
        part.fault("the plain netlist has no cells")
    if not counts["VDD"] == counts["VSS"] == counts["supplied"]:
        part.fault("not every cell of the netlist with supplies connects VDD and VSS")
    if counts["supplied"] < counts["plain"]:
        part.fault("the netlist with supplies has fewer cells than the plain one")


def sta_preamble(level, root, libs, corners):
    tile_libs = {corner: root / TILE / f"{TILE}_{corner}.lib" for corner in corners}
    text = TCL_HELPERS + "suppress_msg 1212 1111\n"
    text += f"define_corners {' '.join(corners)}\n"
    for corner in corners:
        paths = list(libs[corner]) + ([tile_libs[corner]] if level != TILE else [])
        text += f"foreach lib {tcl_list(paths)} {{ read_liberty -corner {corner} $lib }}\n"
    return text


# SPEF into OpenSTA against the plain netlist
# Drivers that reach no load (the clock tree's dummy loads) have no wire and stay unannotated.
def check_parasitics(part, work, files, level, libs, root):
    body = f"""
begin "netlist {files['netlist']}"
read_verilog {files['netlist']}
link_design {level}
end netlist
"""
    for corner in CORNERS:
        body += f"""
begin "SPEF {files[f'spef_{corner}']}"
read_spef -name {corner} -corner {corner} {files[f'spef_{corner}']}
end spef
sta::redirect_string_begin
report_parasitic_annotation -name {corner} -report_unannotated
set report [sta::redirect_string_end]
if {{![regexp {{Found (\\d+) unannotated drivers}} $report -> unannotated]
    || ![regexp {{Found (\\d+) partially unannotated drivers}} $report -> partial]}} {{
  fault "no annotation report for {corner}"
}} else {{
  set loaded {{}}
  foreach line [split $report \\n] {{
    set name [string trim $line]
    if {{$name eq "" || [string match Found* $name]}} continue
    set pin [get_pins -quiet $name]
    if {{$pin ne ""}} {{
      set net [get_nets -quiet -of_objects $pin]
    }} elseif {{[get_ports -quiet $name] ne ""}} {{
      set net [get_nets -quiet $name]
    }} else {{
      lappend loaded $name
      continue
    }}
    if {{$net in {{"" NULL}}}} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {{[llength $loads] > 0 || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0}} {{
      lappend loaded $name
    }}
  }}
  fact "SPEF {corner}: $unannotated drivers unannotated, [llength $loaded] of them with a load, $partial partially annotated"
  if {{$partial > 0}} {{ fault "SPEF {corner} leaves $partial drivers partially annotated" }}
  if {{[llength $loaded] > 0}} {{ fault "SPEF {corner} leaves [llength $loaded] loaded drivers unannotated, such as [lindex $loaded 0]" }}
}}
"""
    script = sta_preamble(level, root, libs, CORNERS) + "if {[catch {" + body + "\nputs \"@@ done\"\n} message]} {\n  fault \"OpenSTA stopped: $message\"\n  exit 1\n}\n"
    run_tool(part, work, ["sta", "-no_splash", "-no_init", "-threads", str(THREADS), "-exit"],
             f"{level}_spef.tcl", script)


# SDC of each mode into OpenSTA against the plain netlist, one session a mode
def check_constraints(part, work, files, level, libs, root):
    for mode in MODES:
        sdc = files[f"sdc_{mode}"]
        sources = [line for line in sdc.read_text(errors="replace").splitlines() if re.match(r"\s*source\b", line)]
        if sources:
            part.fault(f"{sdc.name} sources another file: {sources[0].strip()}")
        body = f"""
begin "netlist {files['netlist']}"
read_verilog {files['netlist']}
link_design {level}
end netlist
begin "SDC {sdc}"
read_sdc {sdc}
end sdc
set clocks [lmap clock [all_clocks] {{format "%s %g" [get_name $clock] [get_property $clock period]}}]
fact "SDC {mode}: clocks [join $clocks {{, }}]"
if {{[llength $clocks] == 0}} {{ fault "{sdc.name} defines no clock" }}
"""
        script = sta_preamble(level, root, libs, ["slow"]) + "if {[catch {" + body + "\nputs \"@@ done\"\n} message]} {\n  fault \"OpenSTA stopped: $message\"\n  exit 1\n}\n"
        run_tool(part, work, ["sta", "-no_splash", "-no_init", "-threads", str(THREADS), "-exit"],
                 f"{level}_sdc_{mode}.tcl", script)


# Spare list against the die of the level's own abstract
def check_spares(part, files, level):
    macro = lef_macros(files["lef"]).get(level)
    if not macro or not macro["size"]:
        part.fault(f"{files['lef'].name} gives no SIZE for {level}, so the die is unknown")
        return
    width, height = macro["size"]
    left, bottom = -macro["origin"][0], -macro["origin"][1]
    groups = {}
    with open(files["spares"], newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != SPARE_HEADER:
            part.fault(f"{files['spares'].name} starts with {header}, not {','.join(SPARE_HEADER)}")
            return
        for number, row in enumerate(reader, start=2):
            where = f"{files['spares'].name} line {number}"
            match = re.fullmatch(r"(spare\d\d)_(\w+)", row[0]) if len(row) == len(SPARE_HEADER) else None
            try:
                x, y = float(row[3]), float(row[4])
            except (ValueError, IndexError):
                match = None
            if not match or match.group(2) not in SPARE_ROLES or row[2] != match.group(1) or row[5] not in ORIENTATIONS:
                part.fault(f"{where} is not a spare: {','.join(row)}")
                continue
            roles = groups.setdefault(row[2], [])
            if match.group(2) in roles:
                part.fault(f"{where} repeats {row[0]}")
            roles.append(match.group(2))
            if not (left <= x <= left + width and bottom <= y <= bottom + height):
                part.fault(f"{where} places {row[0]} at ({x:g}, {y:g}), outside the die")
    if not groups:
        part.fault(f"{files['spares'].name} lists no spare group")
    for group, roles in sorted(groups.items()):
        missing = [role for role in SPARE_ROLES if role not in roles]
        if missing:
            part.fault(f"{group} has no {', '.join(missing)}")
    spares = sum(len(roles) for roles in groups.values())
    part.facts.append(f"{len(groups)} spare groups, {spares} spares, checked against the die {width:g} x {height:g} um")


# IR maps and worst-drop table, as make ir-maps writes them
def check_ir(part, folder):
    if not folder.is_dir():
        part.fault(f"{folder} is missing")
        return
    sizes = []
    for picture in sorted(folder.glob("*.png")):
        header = picture.read_bytes()[:24]
        if len(header) < 24 or header[:8] != b"\x89PNG\r\n\x1a\n" or header[12:16] != b"IHDR":
            part.fault(f"{picture.name} is no PNG picture")
            continue
        sizes.append(f"{picture.stem} {int.from_bytes(header[16:20], 'big')}x{int.from_bytes(header[20:24], 'big')}")
    tables = [table for table in sorted(folder.glob("worst_drop*")) if table.stat().st_size > 0]
    if not sizes:
        part.fault(f"no IR map under {folder}")
    if not tables:
        part.fault(f"no worst-drop table under {folder}")
    part.facts.append(f"{len(sizes)} PNG maps ({', '.join(sizes)})")
    for table in tables:
        part.facts.append(f"{table.name}, {len(table.read_text(errors='replace').splitlines())} lines, its figures not read")


def check_level(level, root, work, only):
    folder = root / level
    files = {key: folder / name for key, name in view_files(level).items()}
    presence = Part(level, "files")
    for key, path in files.items():
        if not path.is_file():
            presence.fault(f"{path.name} is missing")
        elif path.stat().st_size == 0:
            presence.fault(f"{path.name} is empty")
    presence.facts.append(f"{sum(path.is_file() for path in files.values())} of {len(files)} views present")
    parts = [presence]
    if level != TILE:
        for name in (f"{TILE}.lef", f"{TILE}_slow.lib"):
            if not (root / TILE / name).is_file():
                presence.fault(f"the tile's {name}, which the top's netlists are read against, is missing")

    try:
        tech_lef, cell_lefs, libs = kit_files(level)
    except (RuntimeError, OSError, subprocess.TimeoutExpired, ValueError) as error:
        presence.fault(str(error))
        return parts

    plan = [
        ("gds", ["gds"], lambda part: check_gds(part, files["gds"])),
        ("lef+liberty", ["lef"] + [f"lib_{corner}" for corner in CORNERS],
         lambda part: check_abstract(part, work, files, level, tech_lef)),
        ("netlists", ["netlist", "netlist_pg"],
         lambda part: check_netlists(part, work, files, level, cell_lefs, libs, root)),
        ("spef", ["netlist"] + [f"spef_{corner}" for corner in CORNERS],
         lambda part: check_parasitics(part, work, files, level, libs, root)),
        ("sdc", ["netlist"] + [f"sdc_{mode}" for mode in MODES],
         lambda part: check_constraints(part, work, files, level, libs, root)),
        ("ir", [], lambda part: check_ir(part, folder / "ir")),
        ("spares", ["lef", "spares"], lambda part: check_spares(part, files, level)),
    ]
    for name, needs, check in plan:
        if only and name not in only:
            continue
        part = Part(level, name)
        parts.append(part)
        missing = [files[key].name for key in needs if not files[key].is_file()]
        if missing:
            part.fault(f"not read, because {', '.join(missing)} is missing")
            continue
        start = time.monotonic()
        check(part)
        part.seconds = time.monotonic() - start
        status = "FAIL" if part.faults else "ok"
        print(f"{level} {name}: {status} in {part.seconds:.1f} s", flush=True)
    return parts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=Path, default=Path("build/handoff"))
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=LEVELS)
    parser.add_argument("--only", nargs="+", choices=["gds", "lef+liberty", "netlists", "spef", "sdc", "ir", "spares"])
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()
    report_path = args.report or args.root / "check.txt"
    work = args.root / "check"
    work.mkdir(parents=True, exist_ok=True)

    parts = []
    for level in args.levels:
        parts += check_level(level, args.root.resolve(), work.resolve(), args.only)

    lines = []
    for part in parts:
        timing = f" ({part.seconds:.1f} s)" if part.seconds else ""
        lines.append(f"{part.level} {part.name}: {'FAIL' if part.faults else 'ok'}{timing}")
        lines += [f"  read: {fact}" for fact in part.facts]
        lines += [f"  fault: {fault}" for fault in part.faults]
    failed = [part for part in parts if part.faults]
    if failed:
        lines.append(f"FAIL: {len(failed)} of {len(parts)} parts, {', '.join(f'{p.level} {p.name}' for p in failed)}")
    else:
        lines.append(f"PASS: {len(parts)} parts, every view present and read back")
    report_path.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
