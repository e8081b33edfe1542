#!/usr/bin/env python3
"""Static IR drop maps, worst drop per rail and supply currents, from sign-off's grid solves."""

import argparse
import csv
import json
import math
import re
import shutil
import subprocess
import tempfile
import textwrap
from pathlib import Path

from check_report import finish

parser = argparse.ArgumentParser()
parser.add_argument("--root", default="build/signoff", help="sign-off output holding LEVEL/ir, LEVEL/power and LEVEL/layout")
parser.add_argument("--out", default="runs/ir", help="folder for the pictures and worst_drop.rst")
parser.add_argument("--report", default="build/checks/ir_maps.txt")
parser.add_argument("--tile-run", required=True, help="name of the tile's sign-off run, e.g. lane-11")
parser.add_argument("--tile-commit", required=True)
parser.add_argument("--top-run", required=True, help="name of the top's sign-off run, e.g. top-09")
parser.add_argument("--top-commit", required=True)
arguments = parser.parse_args()

title = "Static IR drop maps, worst drop per rail and supply currents"
lines = []
figure = "ir_combined_drop_pct"


def stop(message):
    finish(arguments.report, title, lines, figure, None, [f"cannot run: {message}"])


try:
    import numpy as np
except ImportError:
    stop("numpy is not installed for this Python")
convert = shutil.which("convert")
if not convert:
    stop("ImageMagick convert is not on the PATH")

root = Path(arguments.root)
out = Path(arguments.out)
tile, top = "ifma_lane", "ifma"
rails = ["VDD", "VSS"]
scale = 1.25
slow_supply = 0.63
tile_copy = re.compile(r"u_lane\d")
runs = {tile: f"{arguments.tile_run} ({arguments.tile_commit})", top: f"{arguments.top_run} ({arguments.top_commit})"}


def need(path):
    path = Path(path)
    if not path.is_file():
        stop(f"missing {path}")
    return path


# Sign-off's solve script: supply, source boxes and instance power
def read_solve(level, rail):
    path = need(root / level / "ir" / f"{rail}.tcl")
    text = path.read_text()
    volts = re.search(r'^set ::so::volts "([0-9.]+)"$', text, re.M)
    sources = re.search(r"^set ::so::sources \[list (.*)\]$", text, re.M)
    watts = re.search(r"^set ::so::watts \[list (.*)\]$", text, re.M)
    if not (volts and sources and watts):
        stop(f"no supply, sources or power list in {path}")
    boxes = [(layer, [int(value) / 1000 for value in re.findall(r"-?\d+", corners)])
             for layer, corners in re.findall(r'\[list "(\w+)" \[list ((?:"-?\d+" ?){4})\]\]', sources[1])]
    try:
        power = {re.sub(r"\\(.)", r"\1", name): float(value)
                 for name, value in re.findall(r'"((?:[^"\\]|\\.)*)" "([^"]*)"', watts[1])}
    except ValueError:
        stop(f"unparsed power list in {path}")
    if not boxes or not power:
        stop(f"empty source or power list in {path}")
    return {"volts": float(volts[1]), "boxes": boxes, "power": power}


# One row per instance supply pin
def read_voltages(level, rail, level_voltage):
    path = need(root / level / "ir" / f"{rail}.voltage.csv")
    names, xs, ys, drops = [], [], [], []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            stop(f"unknown header in {path}")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 6:
                    raise ValueError
                xs.append(float(row[3]))
                ys.append(float(row[4]))
                drops.append(abs(float(row[5]) - level_voltage))
            except ValueError:
                stop(f"unparsed line {number} in {path}")
            names.append(row[0].replace("\\", ""))
    if not names:
        stop(f"no rows in {path}")
    return {"names": names, "x": np.array(xs), "y": np.array(ys), "drop": np.array(drops)}


# Current leaving each source box: the solver's segments that cross its edge
def read_source_currents(level, rail, boxes):
    path = need(root / level / "ir" / f"{rail}.current.csv")
    layers = {layer for layer, _ in boxes}
    cell = 2.0
    buckets = {}
    for index, (layer, (x1, y1, x2, y2)) in enumerate(boxes):
        for column in range(math.floor(x1 / cell), math.floor(x2 / cell) + 1):
            for row in range(math.floor(y1 / cell), math.floor(y2 / cell) + 1):
                buckets.setdefault((layer, column, row), []).append(index)

    def box_of(layer, x, y):
        for index in buckets.get((layer, math.floor(x / cell), math.floor(y / cell)), ()):
            x1, y1, x2, y2 = boxes[index][1]
            if x1 - 1e-4 <= x <= x2 + 1e-4 and y1 - 1e-4 <= y <= y2 + 1e-4:
                return index
        return None

    currents = [0.0] * len(boxes)
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != ["Node0 Layer", "Node0 X location", "Node0 Y location",
                                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]:
            stop(f"unknown header in {path}")
        number = 1
        for number, row in enumerate(reader, start=2):
            if len(row) != 7:
                stop(f"unparsed line {number} in {path}")
            if row[0] not in layers and row[3] not in layers:
                continue
            try:
                first = box_of(row[0], float(row[1]), float(row[2]))
                second = box_of(row[3], float(row[4]), float(row[5]))
                current = abs(float(row[6]))
            except ValueError:
                stop(f"unparsed line {number} in {path}")
            if first != second:
                for index in (first, second):
                    if index is not None:
                        currents[index] += current
    if number == 1:
        stop(f"no rows in {path}")
    return currents


def read_cells(level):
    path = need(root / level / "power" / "instances.tsv")
    cells = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if not header or header[:2] != ["instance", "cell"]:
            stop(f"unknown header in {path}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                stop(f"unparsed line {number} in {path}")
            cells[row[0]] = row[1]
    return cells


# Clock-network cells as sign-off's power run found them: every cell whose output carries a clock
def read_clock_cells(level):
    path = need(root / level / "power" / "clocks.log")
    text = path.read_text()
    if "SCRIPT FINISHED" not in text:
        stop(f"{path} did not finish")
    names = set(re.findall(r"^GROUP clock (\S+)$", text, re.M))
    if not names:
        stop(f"no clock cells in {path}")
    return names


def read_power_mw(level):
    path = need(root / level / "report.json")
    try:
        figures = json.loads(path.read_text())["figures"]
        return float(figures["power_mw"]), float(figures.get("macro_power_mw", 0.0))
    except (ValueError, KeyError, TypeError):
        stop(f"no power_mw figure in {path}")


# Die, tile placements and placement blockages from the exported DEF
def read_def(level, last):
    path = need(root / level / "layout" / "final.def")
    units = die = None
    placements, blockages = {}, []
    section = None
    ended = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) > 3 and words[3].isdigit():
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                if section == last:
                    ended = True
                    break
                section = None
            elif section == "COMPONENTS" and words[2:3] == [tile]:
                found = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if not found:
                    stop(f"unparsed placement of {words[1]} in {path}")
                placements[words[1]] = (int(found[1]), int(found[2]), found[3])
            elif section == "BLOCKAGES" and "PLACEMENT" in words:
                blockages.append([int(value) for value in re.findall(r"-?\d+", line)[-4:]])
    if not ended or not units or not die or len(die) != 4:
        stop(f"no units, die area or {last} section in {path}")
    # The maps draw every level from its die's origin.
    if die[:2] != [0, 0]:
        stop(f"the die in {path} does not start at the origin")
    placements = {name: (x / units, y / units, orient) for name, (x, y, orient) in placements.items()}
    return die[2] / units, die[3] / units, placements, [[value / units for value in box] for box in blockages]


def setup_value(path, name):
    found = re.search(rf"^set {name} \{{?([^}}\n]*)\}}?$", need(path).read_text(), re.M)
    try:
        return [float(value) for value in found[1].split()]
    except (TypeError, ValueError):
        stop(f"no {name} in {path}")


# Solves
solves, drops = {}, {}
for level in (tile, top):
    for rail in rails:
        solves[level, rail] = read_solve(level, rail)
        drops[level, rail] = read_voltages(level, rail, solves[level, rail]["volts"] if rail == "VDD" else 0.0)
supplies = {solve["volts"] for solve in solves.values()}
if len(supplies) != 1:
    stop(f"the rails were solved at different supplies {sorted(supplies)}")
supply = supplies.pop()
source_currents = {key: read_source_currents(*key, solves[key]["boxes"]) for key in solves}

# Every powered instance must have its row, so a file cut at a line boundary is caught too.
for (level, rail), solve in solves.items():
    present = set(drops[level, rail]["names"])
    absent = [name for name in solve["power"] if name not in present]
    if absent:
        stop(f"{len(absent)} powered instances have no row in {root / level / 'ir' / f'{rail}.voltage.csv'}, "
             f"e.g. {absent[0]}")

# Cells, power and layouts
cells = {level: read_cells(level) for level in (tile, top)}
clock_cells = {level: read_clock_cells(level) for level in (tile, top)}
power_mw = {level: read_power_mw(level) for level in (tile, top)}
tile_width, tile_height, _, tile_blockages = read_def(tile, "BLOCKAGES")
top_width, top_height, copies, _ = read_def(top, "COMPONENTS")

# Keep-out, checked against the tile's floorplan settings
keep_out_size = setup_value("flow/ifma_lane/setup.tcl", "keep_out_size")[0]
centre_x, centre_depth = setup_value("flow/ifma_lane/setup.tcl", "keep_out_centre")
keep_out_x, keep_out_y = centre_x * tile_width, (1 - centre_depth) * tile_height
expected = [keep_out_x - keep_out_size / 2, keep_out_y - keep_out_size / 2,
            keep_out_x + keep_out_size / 2, keep_out_y + keep_out_size / 2]
keep_out = next((box for box in tile_blockages if all(abs(a - b) < 0.002 for a, b in zip(box, expected))), None)
if keep_out is None:
    stop(f"no placement blockage in the tile's DEF is the {keep_out_size:g} um keep-out at "
         f"({keep_out_x:.3f}, {keep_out_y:.3f}) um")

# Tile copies
if sorted(copies) != [f"u_lane{index}" for index in range(8)]:
    stop(f"the top's DEF places {sorted(copies)}, not u_lane0 to u_lane7")
orientations = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}
for name, (_, _, orient) in copies.items():
    if orient not in orientations:
        stop(f"{name} is placed {orient}, which the maps do not draw")


def place(name, x, y):
    origin_x, origin_y, orient = copies[name]
    if orient in ("FN", "S"):
        x = tile_width - x
    if orient in ("FS", "S"):
        y = tile_height - y
    return origin_x + x, origin_y + y


def place_box(name, box):
    (x1, y1), (x2, y2) = place(name, box[0], box[1]), place(name, box[2], box[3])
    return [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]


tile_box = [0.0, 0.0, tile_width, tile_height]

# Landings: the top's drop at each copy's supply pins
landings = {}
for rail in rails:
    rows = drops[top, rail]
    landings[rail] = {}
    for index, name in enumerate(rows["names"]):
        if tile_copy.fullmatch(name):
            x1, y1, x2, y2 = place_box(name, tile_box) if name in copies else [0, 0, -1, -1]
            if not (x1 <= rows["x"][index] <= x2 and y1 <= rows["y"][index] <= y2):
                stop(f"the top's {rail} row of {name} at ({rows['x'][index]:g}, {rows['y'][index]:g}) is not on its tile")
            landings[rail][name] = max(landings[rail].get(name, 0.0), rows["drop"][index])
    if sorted(landings[rail]) != sorted(copies):
        stop(f"the top's {rail} file gives landings for {sorted(landings[rail])}, not u_lane0 to u_lane7")
    # A landing at exactly the ideal supply means the solver found no node under the tile's pins.
    unfed = [name for name, drop in landings[rail].items() if drop == 0.0]
    if unfed:
        stop(f"the top's {rail} file gives {', '.join(sorted(unfed))} exactly the ideal supply")

# Bumps: the top's source points grouped under their pads
bump_pitch = setup_value("flow/ifma/setup.tcl", "bump_pitch")[0]
bump_pad = setup_value("flow/ifma/setup.tcl", "bump_pad")[0]
columns = max(1, round(top_width / bump_pitch))
bump_rows = max(1, round(top_height / bump_pitch))
bumps = {}
for column in range(columns):
    for row in range(bump_rows):
        bumps[column, row] = {"net": "VSS" if (column + row) % 2 else "VDD", "points": 0, "current": 0.0,
                              "x": top_width / 2 + (column - (columns - 1) / 2) * bump_pitch,
                              "y": top_height / 2 + (row - (bump_rows - 1) / 2) * bump_pitch}
for rail in rails:
    for (_, (x1, y1, x2, y2)), current in zip(solves[top, rail]["boxes"], source_currents[top, rail]):
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        under = [bump for bump in bumps.values() if bump["net"] == rail
                 and abs(bump["x"] - x) <= bump_pad / 2 + 0.01 and abs(bump["y"] - y) <= bump_pad / 2 + 0.01]
        if len(under) != 1:
            stop(f"the top's {rail} source at ({x:.3f}, {y:.3f}) um is under {len(under)} {rail} bump pads")
        under[0]["points"] += 1
        under[0]["current"] += current
fed = [bump for bump in bumps.values() if bump["points"]]


# Worst rows, the first in file order on a tie as sign-off picks them
def worst(level, rail, wanted):
    rows = drops[level, rail]
    best = None
    for index, name in enumerate(rows["names"]):
        if name in wanted and (best is None or rows["drop"][index] > rows["drop"][best]):
            best = index
    if best is None:
        stop(f"no {level} instance to rank on {rail}")
    name = rows["names"][best]
    if name not in cells[level]:
        stop(f"no cell for {name} in {root / level / 'power' / 'instances.tsv'}")
    return {"name": name, "cell": cells[level][name], "x": rows["x"][best], "y": rows["y"][best],
            "own": rows["drop"][best], "landing": 0.0}


table = []
for rail in rails:
    for level in (tile, top):
        powered = {name for name in solves[level, rail]["power"] if not tile_copy.fullmatch(name)}
        for kind, wanted in (("cell", powered), ("clock", powered & clock_cells[level])):
            table.append({"level": level, "rail": rail, "scale": 1.0, "kind": kind, **worst(level, rail, wanted)})

# Combined: the top's own cells, or a tile cell in the copy with the worst landing
for rail in rails:
    copy = max(sorted(copies), key=lambda name: landings[rail][name])
    for kind in ("cell", "clock"):
        own, inner = (next(row for row in table if row["level"] == level and row["rail"] == rail and row["kind"] == kind)
                      for level in (top, tile))
        if landings[rail][copy] + inner["own"] > own["own"]:
            x, y = place(copy, inner["x"], inner["y"])
            entry = {**inner, "name": f"{copy}/{inner['name']}", "x": x, "y": y, "landing": landings[rail][copy]}
        else:
            entry = dict(own)
        table.append({**entry, "level": "combined", "rail": rail, "scale": scale, "kind": kind})
for row in table:
    row["drop"] = row["scale"] * (row["landing"] + row["own"])
combined_pct = max(100 * row["drop"] / supply for row in table if row["level"] == "combined")


def find(level, rail, kind="cell"):
    return next(row for row in table if row["level"] == level and row["rail"] == rail and row["kind"] == kind)


# Currents
current_rows = []
for level in (tile, top):
    for rail in rails:
        watts = sum(solves[level, rail]["power"].values())
        points = source_currents[level, rail]
        feeds = [bump["current"] for bump in fed if bump["net"] == rail] if level == top else points
        current_rows.append({"level": level, "rail": rail, "power_mw": power_mw[level][0], "solved_mw": 1e3 * watts,
                             "current": watts / supply, "at_sources": sum(points), "feeds": len(feeds),
                             "worst_feed": max(feeds)})


# Tables
def text_table(header, body):
    widths = [max(len(cell) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    formatted = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    formatted += ["  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in body]
    return formatted + [rule]


level_names = {tile: "ifma_lane", top: "ifma", "combined": "both levels"}
drop_table = text_table(
    ["Level", "Rail", "Power", "Worst", "Instance", "Cell", "X, Y (um)", "mV", f"% of {supply:g} V", f"% of {slow_supply:g} V"],
    [[level_names[row["level"]], row["rail"], f"{row['scale']:.1f} times" if row["scale"] == 1 else f"{row['scale']:g} times",
      "clock cell" if row["kind"] == "clock" else "any cell", row["name"], row["cell"], f"{row['x']:.3f}, {row['y']:.3f}",
      f"{1e3 * row['drop']:.2f}", f"{100 * row['drop'] / supply:.3f}", f"{100 * row['drop'] / slow_supply:.3f}"]
     for row in table])
current_table = text_table(
    ["Level", "Rail", "Power (mW)", "Solved (mW)", "P/V (mA)", "At sources (mA)", "Feeds", "Worst feed (mA)",
     f"Worst at {scale:g} times (mA)"],
    [[level_names[row["level"]], row["rail"], f"{row['power_mw']:.2f}", f"{row['solved_mw']:.2f}",
      f"{1e3 * row['current']:.2f}", f"{1e3 * row['at_sources']:.2f}",
      f"{row['feeds']} {'bumps' if row['level'] == top else 'landings'}", f"{1e3 * row['worst_feed']:.3f}",
      f"{1e3 * scale * row['worst_feed']:.3f}"] for row in current_rows])
bump_table = text_table(
    ["Bump", "Net", "X, Y (um)", "Points", "mA", f"mA at {scale:g} times"],
    [[f"{column}, {row}", bump["net"], f"{bump['x']:.1f}, {bump['y']:.1f}", str(bump["points"]),
      f"{1e3 * bump['current']:.3f}", f"{1e3 * scale * bump['current']:.3f}"]
     for (column, row), bump in sorted(bumps.items()) if bump["points"]])


# Pictures
# Twenty bands of viridis read better than a smooth scale and keep the PNGs small.
viridis = np.array([[68, 1, 84], [72, 36, 117], [65, 68, 135], [53, 95, 141], [42, 120, 142], [33, 145, 140],
                    [34, 168, 132], [68, 191, 112], [122, 209, 81], [189, 223, 38], [253, 231, 37]], float)
bands = 20
palette = np.array([[np.interp((band + 0.5) / bands, np.linspace(0, 1, len(viridis)), viridis[:, channel])
                     for channel in range(3)] for band in range(bands)]).astype(np.uint8)
empty_colour = np.array([225, 225, 225], np.uint8)
net_colour = {"VDD": "#e8202a", "VSS": "#1c6fe8"}


def nice_step(span, count):
    raw = span / count
    power = 10 ** math.floor(math.log10(raw))
    return next(step * power for step in (1, 2, 2.5, 5, 10) if step * power >= raw)


# Worst value in each bin, spread two bins into empty neighbours to close the gaps between rails
def raster(x, y, value, width, height, bin_size):
    columns, rows = math.ceil(width / bin_size), math.ceil(height / bin_size)
    grid = np.full((rows, columns), -np.inf)
    column = np.clip((x / bin_size).astype(int), 0, columns - 1)
    row = np.clip((y / bin_size).astype(int), 0, rows - 1)
    np.maximum.at(grid, (row, column), value)
    for _ in range(2):
        padded = np.pad(grid, 1, constant_values=-np.inf)
        around = np.max([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                         for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        grid = np.where(np.isfinite(grid), grid, around)
    return grid


def mvg_text(x, y, text, size=12, weight=400, anchor="start"):
    text = text.replace("\\", "\\\\").replace("'", "\\'")
    return (f"push graphic-context font-weight {weight} font-size {size} fill black stroke none "
            f"text-anchor {anchor} text {x:.1f},{y:.1f} '{text}' pop graphic-context")


# fill-opacity after 'fill none' turns the fill black in ImageMagick, so a see-through fill is given as rgba.
def mvg_box(x1, y1, x2, y2, colour, width=1.0, dash=None, fill="none"):
    dashes = f"stroke-dasharray {dash} " if dash else ""
    return (f"push graphic-context {dashes}stroke '{colour}' stroke-width {width} fill '{fill}' "
            f"rectangle {x1:.1f},{y1:.1f} {x2:.1f},{y2:.1f} pop graphic-context")


def draw(path, picture):
    width_um, height_um = picture["size"]
    pixels_per_um = picture["map_width"] / width_um
    map_width, map_height = picture["map_width"], round(height_um * pixels_per_um)
    left, top_margin, bar_gap, right, bottom = 62, 84, 26, 120, 92
    canvas_width, canvas_height = left + map_width + right, top_margin + map_height + bottom
    bar_x = left + map_width + bar_gap

    def px(x, y):
        return left + x * pixels_per_um, top_margin + map_height - y * pixels_per_um

    # Map and colour bar
    values = 1e3 * picture["values"]
    step = nice_step(float(values.max()), 6)
    limit = step * math.ceil(float(values.max()) / step - 1e-9)
    grid = raster(picture["x"], picture["y"], values, width_um, height_um, picture["bin"])
    column_index = np.minimum(((np.arange(map_width) + 0.5) / pixels_per_um / picture["bin"]).astype(int), grid.shape[1] - 1)
    row_index = np.clip(((map_height - np.arange(map_height) - 0.5) / pixels_per_um / picture["bin"]).astype(int),
                        0, grid.shape[0] - 1)
    sampled = grid[row_index][:, column_index]
    image = palette[np.clip(np.floor(np.nan_to_num(sampled, neginf=0) / limit * bands), 0, bands - 1).astype(int)]
    image[~np.isfinite(sampled)] = empty_colour
    bar = palette[np.clip((np.arange(map_height)[::-1] + 0.5) / map_height * bands, 0, bands - 1).astype(int)]
    bar = np.repeat(bar[:, None, :], 18, axis=1)

    # Titles and scales
    mvg = ["font-family 'DejaVu Sans'", mvg_box(bar_x, top_margin, bar_x + 18, top_margin + map_height, "black"),
           mvg_text(left, 22, picture["title"], 15, weight=700),
           mvg_text(left, 42, f"{picture['run']}, drawn by scripts/ir_maps.py", 12),
           mvg_text(left, 60, picture["worst"], 12),
           mvg_text(bar_x - 4, top_margin - 8, "drop (mV)", 12)]
    for number in range(round(limit / step) + 1):
        y = top_margin + map_height * (1 - number * step / limit)
        mvg.append(f"stroke black stroke-width 1 line {bar_x + 18},{y:.1f} {bar_x + 23},{y:.1f}")
        mvg.append(mvg_text(bar_x + 26, y + 4, f"{number * step:g}", 11))
    axis_step = picture["axis_step"]
    for number in range(math.floor(width_um / axis_step + 1e-9) + 1):
        x, y = px(number * axis_step, 0)
        mvg.append(f"stroke black stroke-width 1 line {x:.1f},{y:.1f} {x:.1f},{y + 5:.1f}")
        mvg.append(mvg_text(x, y + 18, f"{number * axis_step:g}", 11, anchor="middle"))
    for number in range(math.floor(height_um / axis_step + 1e-9) + 1):
        x, y = px(0, number * axis_step)
        mvg.append(f"stroke black stroke-width 1 line {x - 5:.1f},{y:.1f} {x:.1f},{y:.1f}")
        mvg.append(mvg_text(x - 8, y + 4, f"{number * axis_step:g}", 11, anchor="end"))
    x, y = px(width_um, 0)
    mvg.append(mvg_text(x, y + 34, "x (um)", 11, anchor="end"))
    x, y = px(0, height_um)
    mvg.append(mvg_text(x - 8, y - 8, "y (um)", 11, anchor="end"))

    # Outlines, labels and the worst cell
    for shape in picture["shapes"]:
        x1, y1 = px(shape["box"][0], shape["box"][3])
        x2, y2 = px(shape["box"][2], shape["box"][1])
        mvg.append(mvg_box(x1, y1, x2, y2, shape["colour"], shape.get("width", 1.0), shape.get("dash")))
    for label in picture["labels"]:
        x, y = px(label["x"], label["y"])
        size = label.get("size", 11)
        width = 0.6 * size * max(len(text) for text in label["text"]) + 8
        mvg.append(mvg_box(x - width / 2, y - 12, x + width / 2, y + 14 * len(label["text"]) - 8, "none",
                           fill="rgba(255,255,255,0.8)"))
        for number, text in enumerate(label["text"]):
            mvg.append(mvg_text(x, y + 14 * number, text, size, anchor="middle"))
    x, y = px(*picture["marker"])
    for colour, width in (("white", 4), ("black", 2)):
        mvg.append(f"push graphic-context stroke {colour} stroke-width {width} fill none "
                   f"circle {x:.1f},{y:.1f} {x + 7:.1f},{y:.1f} pop graphic-context")

    # Legend
    x, y = left, top_margin + map_height + 46
    for entry in picture["legend"]:
        width = 6.6 * len(entry["text"]) + (18 if entry.get("colour") else 0)
        if x > left and x + width > canvas_width - 10:
            x, y = left, y + 18
        if entry.get("colour"):
            mvg.append(mvg_box(x, y - 10, x + 12, y + 2, entry["colour"], 2.0, entry.get("dash"), entry.get("fill", "none")))
        mvg.append(mvg_text(x + width - 6.6 * len(entry["text"]), y, entry["text"], 11))
        x += width + 18

    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        for name, array in (("map.ppm", image), ("bar.ppm", bar)):
            rows, columns = array.shape[:2]
            (folder / name).write_bytes(f"P6 {columns} {rows} 255\n".encode() + np.ascontiguousarray(array).tobytes())
        result = subprocess.run([convert, "-size", f"{canvas_width}x{canvas_height}", "xc:white",
                                 folder / "map.ppm", "-geometry", f"+{left}+{top_margin}", "-composite",
                                 folder / "bar.ppm", "-geometry", f"+{bar_x}+{top_margin}", "-composite",
                                 "-draw", "\n".join(mvg), "-strip", f"PNG8:{path}"], capture_output=True, text=True)
    if result.returncode or not path.is_file():
        stop(f"convert could not draw {path}: {result.stderr.strip()[:300]}")


def worst_text(row, what):
    return (f"{what} {1e3 * row['drop']:.2f} mV ({100 * row['drop'] / supply:.2f}% of {supply:g} V) "
            f"at {row['name']} ({row['cell']})")


def tile_picture(rail):
    rows = drops[tile, rail]
    worst_row = find(tile, rail)
    shapes = [{"box": tile_box, "colour": "black", "width": 2},
              {"box": keep_out, "colour": "black", "width": 1.5, "dash": "5 3"}]
    for _, (x1, y1, x2, y2) in solves[tile, rail]["boxes"]:
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        shapes.append({"box": [x - 0.35, y - 0.35, x + 0.35, y + 0.35], "colour": net_colour[rail], "width": 2})
    return {"values": rows["drop"], "x": rows["x"], "y": rows["y"], "size": (tile_width, tile_height),
            "map_width": 560, "bin": 0.27, "axis_step": 10,
            "title": f"ifma_lane {rail}: static IR drop at 1.0 times the power-virus power ({power_mw[tile][0]:.1f} mW)",
            "run": f"Sign-off run {runs[tile]}", "worst": worst_text(worst_row, "Worst cell"),
            "shapes": shapes, "labels": [], "marker": (worst_row["x"], worst_row["y"]),
            "legend": [{"colour": net_colour[rail], "text": f"{rail} landing ({len(solves[tile, rail]['boxes'])}, "
                                                            f"worst {1e3 * max(source_currents[tile, rail]):.2f} mA)"},
                       {"colour": "black", "dash": "3 2", "text": f"{keep_out_size:g} um keep-out"},
                       {"colour": "#808080", "fill": "#e1e1e1", "text": "no cell pins"},
                       {"text": "circle: worst cell"}]}


def top_overlays(rail, factor, landing_text):
    shapes = [{"box": [0, 0, top_width, top_height], "colour": "black", "width": 2}]
    labels = []
    for name in sorted(copies):
        x1, y1, x2, y2 = place_box(name, tile_box)
        shapes.append({"box": [x1, y1, x2, y2], "colour": "black", "width": 1.5})
        shapes.append({"box": place_box(name, keep_out), "colour": "black", "width": 1.2, "dash": "5 3"})
        text = [f"{name} {orientations[copies[name][2]]}"] + ([landing_text(name)] if landing_text else [])
        labels.append({"x": (x1 + x2) / 2, "y": (y1 + y2) / 2, "text": text})
    for bump in fed:
        half = bump_pad / 2
        shapes.append({"box": [bump["x"] - half, bump["y"] - half, bump["x"] + half, bump["y"] + half],
                       "colour": net_colour[bump["net"]], "width": 2.5 if bump["net"] == rail else 1.2})
        if bump["net"] == rail:
            labels.append({"x": bump["x"], "y": bump["y"] - half - 4.5, "size": 10,
                           "text": [f"{1e3 * factor * bump['current']:.2f} mA"]})
    return shapes, labels


def top_legend(empty_text, marker_text):
    return [{"colour": net_colour["VDD"], "text": f"VDD bump ({bump_pad:g} um pad)"},
            {"colour": net_colour["VSS"], "text": "VSS bump"},
            {"colour": "black", "dash": "3 2", "text": "tile keep-out"},
            {"colour": "#808080", "fill": "#e1e1e1", "text": empty_text},
            {"text": marker_text}]


def top_picture(rail):
    rows = drops[top, rail]
    own = np.array([not tile_copy.fullmatch(name) for name in rows["names"]])
    worst_row = find(top, rail)
    shapes, labels = top_overlays(rail, 1.0, lambda name: f"landing {1e3 * landings[rail][name]:.2f} mV")
    return {"values": rows["drop"][own], "x": rows["x"][own], "y": rows["y"][own], "size": (top_width, top_height),
            "map_width": 960, "bin": 0.54, "axis_step": 50,
            "title": f"ifma {rail}: static IR drop at 1.0 times the power-virus power "
                     f"({power_mw[top][0]:.1f} mW, of which the tiles {power_mw[top][1]:.1f} mW at their pins)",
            "run": f"Sign-off run {runs[top]}", "worst": worst_text(worst_row, "Worst top cell"),
            "shapes": shapes, "labels": labels, "marker": (worst_row["x"], worst_row["y"]),
            "legend": top_legend("no top cells (tiles give the top's drop at their pins)", "circle: worst cell")}


def combined_picture(rail):
    top_rows, tile_rows = drops[top, rail], drops[tile, rail]
    own = np.array([not tile_copy.fullmatch(name) for name in top_rows["names"]])
    xs, ys, values = [top_rows["x"][own]], [top_rows["y"][own]], [top_rows["drop"][own]]
    for name in sorted(copies):
        x, y = place(name, tile_rows["x"], tile_rows["y"])
        xs.append(x)
        ys.append(y)
        values.append(tile_rows["drop"] + landings[rail][name])
    worst_row = find("combined", rail)
    shapes, labels = top_overlays(rail, scale, None)
    return {"values": scale * np.concatenate(values), "x": np.concatenate(xs), "y": np.concatenate(ys),
            "size": (top_width, top_height), "map_width": 960, "bin": 0.54, "axis_step": 50,
            "title": f"ifma and tiles {rail}: static IR drop at {scale:g} times the power-virus power, "
                     f"tile drop added to the top's at its pins",
            "run": f"Sign-off runs {runs[top]} and {runs[tile]}", "worst": worst_text(worst_row, "Worst cell"),
            "shapes": shapes, "labels": labels, "marker": (worst_row["x"], worst_row["y"]),
            "legend": top_legend("no cell pins", f"circle: worst cell; bump currents at {scale:g} times")}


out.mkdir(parents=True, exist_ok=True)
pictures = {}
for rail in rails:
    pictures[f"ifma_lane_{rail}.png"] = tile_picture(rail)
    pictures[f"ifma_{rail}.png"] = top_picture(rail)
    pictures[f"combined_{rail}.png"] = combined_picture(rail)
failures = []
for name, picture in pictures.items():
    draw(out / name, picture)
    size = (out / name).stat().st_size
    lines.append(f"wrote {out / name} ({size / 1024:.0f} kB)")
    if size > 200 * 1024:
        failures.append(f"{name} is {size / 1024:.0f} kB, over 200 kB")

# Table file
document = [
    f".. Generated by scripts/ir_maps.py from sign-off runs {runs[tile]} and {runs[top]}; rerun it, do not edit.",
    "",
    "Static IR drop and supply current",
    "=================================",
    "",
    *textwrap.wrap(
        f"Sign-off solves each rail of each level on its own, statically, at {supply:g} V and with the power-virus "
        f"power of its own run. The tile is fed at the landings of the top's M7 straps and the top at its bumps. "
        f"The top carries each tile as its {power_mw[tile][0]:.1f} mW at the tile's supply pins, so a cell in a tile "
        f"sees the top's drop there plus the tile's own drop. A resistive grid is linear, so the combined rows scale "
        f"that sum by {scale:g}. On VSS the drop is the ground bounce.", 100),
    "",
    "Worst drop per rail",
    "-------------------",
    "",
    *textwrap.wrap(
        "Only cells with power are ranked. A clock cell is one whose output the power run found on a clock network "
        "(buffers, inverters and clock gates). Locations are in the level's own coordinates, and in the top's for "
        f"the combined rows. {slow_supply:g} V is the supply of the SS corner.", 100),
    "",
    *drop_table,
    "",
    "Power and current",
    "-----------------",
    "",
    *textwrap.wrap(
        "Power is the run's power-virus figure and Solved is the power that the grid solve was given, whose P/V is "
        "the rail current. At sources adds up the solved currents leaving the feed points, and a bump adds up its "
        f"points, which lie 2 um apart along its net's M9 straps under its {bump_pad:g} um pad.", 100),
    "",
    *current_table,
    "",
    "Bumps, by column from the west and row from the south:",
    "",
    *bump_table,
    "",
    "Maps",
    "----",
    "",
]
for name in pictures:
    document += [f".. image:: {name}", ""]
(out / "worst_drop.rst").write_text("\n".join(document).rstrip() + "\n")
lines.append(f"wrote {out / 'worst_drop.rst'}")
lines += [""] + drop_table + [""] + current_table
finish(arguments.report, title, lines, figure, f"{combined_pct:.3f}", failures)
