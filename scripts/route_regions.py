#!/usr/bin/env python3
# ====================================================================
# route_regions.py : global route usage by floorplan region
# ====================================================================

import argparse
import csv
import math
import os
import re
import struct
import sys
import zlib

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
HORIZONTAL = {"Metal1", "Metal3", "Metal5"}
ADJUSTMENT = {"Metal1": 0.8, "Metal2": 0.65, "Metal3": 0.5, "Metal4": 0.15, "Metal5": 0.15}
# Metal5 keeps its capacity over the SRAMs, whose obstructions stop at Metal4.
MACRO_BLOCKED = {"Metal1", "Metal2", "Metal3", "Metal4"}
BANK_MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SMALL_MASTER = "RM_IHPSG13_1P_256x32_c2_bm_bist"
MOUTH_WIDTH = 150.0
WINDOW = 4


def fail(message):
    print(f"route_regions: {message}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--guide", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--log")
parser.add_argument("--tightest", help="the router's tightest area as 'X0 Y0 X1 Y1 PERCENT', in um")
parser.add_argument("--title", default="")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# --------------------------------------------------------------------
# Macro sizes
# --------------------------------------------------------------------
sizes = {}
for lef in args.lef:
    try:
        master = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
    except OSError as error:
        fail(f"can't read {lef}: {error}")
for master in (BANK_MASTER, SMALL_MASTER):
    if master not in sizes:
        fail(f"no SIZE for {master} in the LEF files given")

# --------------------------------------------------------------------
# Die, tracks and macros of the DEF
# --------------------------------------------------------------------
dbu = None
die = None
tracks = {}
macros = []
placement = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
try:
    with open(args.def_file) as stream:
        in_components = False
        statement = ""
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[-2], numbers[-1])
            elif words[0] == "TRACKS" and len(words) >= 9 and words[-2] in LAYERS:
                tracks[(words[-2], words[1])] = (int(words[2]), int(words[4]), int(words[6]))
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            elif in_components:
                statement += line.rstrip("\n") + " "
                if ";" in line:
                    match = placement.match(statement)
                    statement = ""
                    if match and match.group(2) in sizes:
                        macros.append((match.group(1).replace("\\", ""), match.group(2),
                                       int(match.group(3)), int(match.group(4)), match.group(5)))
except OSError as error:
    fail(f"can't read {args.def_file}: {error}")
if dbu is None or die is None:
    fail(f"{args.def_file} has no UNITS or DIEAREA")
for layer in LAYERS:
    axis = "Y" if layer in HORIZONTAL else "X"
    if (layer, axis) not in tracks:
        fail(f"{args.def_file} has no TRACKS {axis} for {layer}")

boxes = {}
for name, master, x, y, orientation in macros:
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    boxes[name] = (x / dbu, y / dbu, x / dbu + width, y / dbu + height)

# --------------------------------------------------------------------
# Route guides
# --------------------------------------------------------------------
guides = []
counts = {"single": 0, "wire": 0, "wrong way": 0}
try:
    with open(args.guide) as stream:
        inside = False
        net = None
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words == ["("]:
                if inside or net is None:
                    fail(f"{args.guide} line {number}: '(' without a net name before it")
                inside = True
            elif words == [")"]:
                if not inside:
                    fail(f"{args.guide} line {number}: ')' without '('")
                inside, net = False, None
            elif inside:
                if len(words) != 5 or words[4] not in LAYERS or not all(re.fullmatch(r"-?\d+", value) for value in words[:4]):
                    fail(f"{args.guide} line {number}: can't parse guide '{line.strip()}'")
                x0, y0, x1, y1 = (int(value) for value in words[:4])
                if x1 <= x0 or y1 <= y0:
                    fail(f"{args.guide} line {number}: empty rectangle '{line.strip()}'")
                guides.append((x0, y0, x1, y1, words[4]))
            elif len(words) == 1:
                net = words[0]
            else:
                fail(f"{args.guide} line {number}: can't parse net name '{line.strip()}'")
        if inside:
            fail(f"{args.guide} ends inside a net")
except OSError as error:
    fail(f"can't read {args.guide}: {error}")
if not guides:
    fail(f"{args.guide} holds no guides")

# --------------------------------------------------------------------
# Gcell grid
# --------------------------------------------------------------------
# The gcell is the commonest guide side. The last column and row absorb
# the remainder of the die, as the guides show, so they are wider.
sides = {}
for x0, y0, x1, y1, layer in guides:
    sides[x1 - x0] = sides.get(x1 - x0, 0) + 1
    sides[y1 - y0] = sides.get(y1 - y0, 0) + 1
gcell = max(sides, key=sides.get)
columns = max(1, (die[2] - die[0]) // gcell)
rows = max(1, (die[3] - die[1]) // gcell)
column_edges = [die[0] + index * gcell for index in range(columns)] + [die[2]]
row_edges = [die[1] + index * gcell for index in range(rows)] + [die[3]]


def column_of(x):
    return min(columns - 1, max(0, (x - die[0]) // gcell))


def row_of(y):
    return min(rows - 1, max(0, (y - die[1]) // gcell))


# --------------------------------------------------------------------
# Demand per gcell and layer
# --------------------------------------------------------------------
# Two counts are kept. The guide count adds one track for every gcell a
# guide covers, single-gcell guides included, and so also counts every
# pin's via stack on each layer it passes. The edge count adds one track
# for every gcell boundary that a wire guide crosses, half to the gcell
# on either side, which is the unit of the router's own demand.
demand = {layer: [[0] * columns for _ in range(rows)] for layer in LAYERS}
edge_demand = {layer: [[0.0] * columns for _ in range(rows)] for layer in LAYERS}
for x0, y0, x1, y1, layer in guides:
    first_column, last_column = column_of(x0), column_of(x1 - 1)
    first_row, last_row = row_of(y0), row_of(y1 - 1)
    span_x = last_column - first_column + 1
    span_y = last_row - first_row + 1
    if span_x == 1 and span_y == 1:
        counts["single"] += 1
    elif (span_x > 1) == (layer in HORIZONTAL) and min(span_x, span_y) == 1:
        counts["wire"] += 1
    else:
        counts["wrong way"] += 1
    grid = demand[layer]
    for row in range(first_row, last_row + 1):
        line = grid[row]
        for column in range(first_column, last_column + 1):
            line[column] += 1
    if span_x > 1 and span_y == 1:
        line = edge_demand[layer][first_row]
        for column in range(first_column, last_column + 1):
            line[column] += 0.5 if column in (first_column, last_column) else 1.0
    elif span_y > 1 and span_x == 1:
        for row in range(first_row, last_row + 1):
            edge_demand[layer][row][first_column] += 0.5 if row in (first_row, last_row) else 1.0

# --------------------------------------------------------------------
# Capacity per gcell and layer
# --------------------------------------------------------------------
def tracks_between(layer, low, high):
    """Tracks of the layer's direction with low <= coordinate < high (DBU)."""
    start, count, step = tracks[(layer, "Y" if layer in HORIZONTAL else "X")]
    first = max(0, math.ceil((low - start) / step))
    last = min(count - 1, math.ceil((high - start) / step) - 1)
    return max(0, last - first + 1)


def overlap(low, high, box_low, box_high):
    return max(0.0, min(high, box_high) - max(low, box_low))


# A gcell partly over a macro keeps the share of its area left uncovered.
free_share = [[1.0] * columns for _ in range(rows)]
for box in boxes.values():
    for row in range(row_of(int(box[1] * dbu)), row_of(int(math.ceil(box[3] * dbu)) - 1) + 1):
        low_y, high_y = row_edges[row] / dbu, row_edges[row + 1] / dbu
        for column in range(column_of(int(box[0] * dbu)), column_of(int(math.ceil(box[2] * dbu)) - 1) + 1):
            low_x, high_x = column_edges[column] / dbu, column_edges[column + 1] / dbu
            covered = overlap(low_x, high_x, box[0], box[2]) * overlap(low_y, high_y, box[1], box[3])
            free_share[row][column] = max(0.0, free_share[row][column] - covered / ((high_x - low_x) * (high_y - low_y)))

capacity = {}
raw_tracks = {}
for layer in LAYERS:
    grid = []
    for row in range(rows):
        line = []
        for column in range(columns):
            if layer in HORIZONTAL:
                count = tracks_between(layer, row_edges[row], row_edges[row + 1])
            else:
                count = tracks_between(layer, column_edges[column], column_edges[column + 1])
            value = count * (1.0 - ADJUSTMENT[layer])
            if layer in MACRO_BLOCKED:
                value *= free_share[row][column]
            line.append(value)
        grid.append(line)
    capacity[layer] = grid

# --------------------------------------------------------------------
# Regions
# --------------------------------------------------------------------
banks = {}
age = queue = None
for name, master, x, y, orientation in macros:
    match = re.match(r"g_slice\[(\d+)\]\..*u_bank_([ab])\b", name)
    if master == BANK_MASTER and match:
        banks[(int(match.group(1)), match.group(2))] = boxes[name]
    elif master == SMALL_MASTER and name.startswith("u_age"):
        age = boxes[name]
    elif master == SMALL_MASTER and name.startswith("u_pathq"):
        queue = boxes[name]
slices = sorted({index for index, _ in banks})
if not slices or any((index, side) not in banks for index in slices for side in "ab"):
    fail(f"{args.def_file} lacks an A and a B bank for every slice (found {sorted(banks)})")
if age is None or queue is None:
    fail(f"{args.def_file} lacks the age or the path queue macro")

die_um = tuple(value / dbu for value in die)
column_west = min(box[0] for box in banks.values())
column_east = max(box[2] for box in banks.values())

regions = [("block", die_um), ("west strip", (die_um[0], die_um[1], column_west, die_um[3]))]
channels = []
for index in slices:
    low, high = banks[(index, "b")][3], banks[(index, "a")][1]
    if high <= low:
        fail(f"slice {index} has no gap between bank B ({low:.2f}) and bank A ({high:.2f})")
    regions.append((f"channel {index}", (column_west, low, column_east, high)))
    metal3 = tracks_between("Metal3", math.ceil(low * dbu), math.ceil(high * dbu))
    channels.append((index, low, high, metal3))
for index, low, high, _ in channels:
    regions.append((f"mouth {index}", (column_east, low, column_east + MOUTH_WIDTH, high)))
regions.append(("east", (column_east, die_um[1], die_um[2], die_um[3])))
lower, upper = sorted((age, queue), key=lambda box: box[1])
regions.append(("mid channel", (min(age[0], queue[0]), lower[3], max(age[2], queue[2]), upper[1])))


def centre(row, column):
    return ((column_edges[column] + column_edges[column + 1]) / 2 / dbu,
            (row_edges[row] + row_edges[row + 1]) / 2 / dbu)


def cells_in(box):
    return [(row, column) for row in range(rows) for column in range(columns)
            if box[0] <= centre(row, column)[0] < box[2] and box[1] <= centre(row, column)[1] < box[3]]


def usage(demand_value, capacity_value):
    if capacity_value > 0:
        return 100.0 * demand_value / capacity_value
    return math.inf if demand_value else 0.0


# --------------------------------------------------------------------
# Hottest Metal2 plus Metal3 windows
# --------------------------------------------------------------------
COUNTS = {"guides": demand, "edges": edge_demand}


def window_usage(grid, row, column, size):
    total_demand = total_capacity = 0.0
    for layer in ("Metal2", "Metal3"):
        for inner_row in range(row, row + size):
            for inner_column in range(column, column + size):
                total_demand += grid[layer][inner_row][inner_column]
                total_capacity += capacity[layer][inner_row][inner_column]
    return usage(total_demand, total_capacity)


def window_box(row, column, size):
    return (column_edges[column] / dbu, row_edges[row] / dbu,
            column_edges[column + size] / dbu, row_edges[row + size] / dbu)


# Windows over macros have little capacity and only pin access, so a
# window is ranked only if every gcell in it keeps half its tracks.
clear = [(row, column) for row in range(rows - WINDOW + 1) for column in range(columns - WINDOW + 1)
         if all(free_share[inner_row][inner_column] >= 0.5
                for inner_row in range(row, row + WINDOW) for inner_column in range(column, column + WINDOW))]
if not clear:
    fail("no window of the die is clear of macros")
ranked = {}
for count, grid in COUNTS.items():
    ranked[count] = sorted(((window_usage(grid, row, column, WINDOW), row, column) for row, column in clear), reverse=True)
    regions.append((f"hottest 4x4 {count}", window_box(ranked[count][0][1], ranked[count][0][2], WINDOW)))

# --------------------------------------------------------------------
# Figures per region, layer and count
# --------------------------------------------------------------------
figures = []
for name, box in regions:
    cells = cells_in(box)
    if not cells:
        fail(f"region {name} {box} holds no gcell")
    for count, grid in COUNTS.items():
        for layer in LAYERS:
            total_capacity = sum(capacity[layer][row][column] for row, column in cells)
            total_demand = sum(grid[layer][row][column] for row, column in cells)
            over = overflow = 0
            hottest = (-1.0, 0, 0)
            for row, column in cells:
                value = usage(grid[layer][row][column], capacity[layer][row][column])
                if value > 100.0:
                    over += 1
                    overflow += grid[layer][row][column] - capacity[layer][row][column]
                if capacity[layer][row][column] > 0 and value > hottest[0]:
                    hottest = (value, row, column)
            figures.append({
                "count": count, "region": name, "layer": layer, "gcells": len(cells),
                "x0": box[0], "y0": box[1], "x1": box[2], "y1": box[3],
                "capacity": total_capacity, "demand": float(total_demand),
                "usage": usage(total_demand, total_capacity), "over_100": over, "overflow": float(overflow),
                "hot_usage": hottest[0], "hot_x": centre(hottest[1], hottest[2])[0],
                "hot_y": centre(hottest[1], hottest[2])[1],
            })


def figure(count, region, layer):
    return next(entry for entry in figures
                if entry["count"] == count and entry["region"] == region and entry["layer"] == layer)


# --------------------------------------------------------------------
# Router's own table
# --------------------------------------------------------------------
router = {}
tightest = None
if args.log:
    try:
        text = open(args.log).read()
    except OSError as error:
        fail(f"can't read {args.log}: {error}")
    start = text.find("GRT-0096")
    if start < 0:
        fail(f"{args.log} has no final congestion report (GRT-0096)")
    for line in text[start:].splitlines()[1:]:
        match = re.match(r"^(Metal\d)\s+(\d+)\s+(\d+)\s+([\d.]+)%", line)
        if match:
            router[match.group(1)] = (int(match.group(2)), int(match.group(3)), float(match.group(4)))
        elif line.startswith("Total"):
            break
    missing = [layer for layer in LAYERS if layer not in router]
    if missing:
        fail(f"{args.log}: the final congestion report lacks {', '.join(missing)}")

if args.tightest is not None:
    fields = args.tightest.split()
    if len(fields) != 5:
        fail(f"--tightest needs five figures, got '{args.tightest}'")
    try:
        tightest = tuple(float(value) for value in fields)
    except ValueError:
        fail(f"--tightest has a figure that is not a number: '{args.tightest}'")

# --------------------------------------------------------------------
# Text report
# --------------------------------------------------------------------
def percent(value):
    if value == math.inf:
        return "inf"
    return f"{value:.0f}"


out = []
out.append(f"Global route usage by region{': ' + args.title if args.title else ''}")
out.append(f"guide {args.guide}")
out.append(f"DEF   {args.def_file}")
out.append(f"die {die_um[2] - die_um[0]:.2f} x {die_um[3] - die_um[1]:.2f} um, gcell {gcell / dbu:g} um, "
           f"{columns} x {rows} gcells (the last column and row take the remainder)")
out.append("")
out.append(f"The guides hold {counts['wire']} wires along the preferred direction, {counts['single']} single-gcell "
           f"guides (pin access and vias) and {counts['wrong way']} guides against the preferred direction.")
out.append("Guide count: one track for every gcell that a guide covers on its layer, single-gcell guides included.")
out.append("Edge count: one track for every gcell boundary crossed by a wire guide, half to the gcell on either")
out.append("side, single-gcell guides left out. This is the unit of the router's own demand.")
out.append("Capacity: tracks of the layer's direction in the gcell times (1 - adjustment), with adjustments")
out.append("  " + ", ".join(f"{layer} {ADJUSTMENT[layer]:g}" for layer in LAYERS) + ". Metal1 to Metal4 lose "
           "the share of the gcell covered by a")
out.append("  macro, Metal5 keeps its tracks over macros. Power stripes and cell obstructions are not taken off.")
out.append("A gcell is over 100% when its demand exceeds its capacity, and overflow sums the excess tracks.")
out.append("A gcell belongs to a region when its centre lies inside.")
out.append("")

for count in COUNTS:
    header = f"{'region':<20} {'x0':>7} {'y0':>7} {'x1':>7} {'y1':>7} {'gcells':>6}"
    header += "".join(f" {layer[0] + layer[-1]:>5}" for layer in LAYERS)
    header += f" {'M2+M3':>6} {'>100%':>6} {'overflow':>8}"
    out.append(f"Usage % by the {count[:-1]} count, gcells over 100% and overflow in tracks (all layers)")
    out.append(header)
    out.append("-" * len(header))
    for name, box in regions:
        entries = [figure(count, name, layer) for layer in LAYERS]
        line = f"{name:<20} {box[0]:7.1f} {box[1]:7.1f} {box[2]:7.1f} {box[3]:7.1f} {entries[0]['gcells']:6d}"
        line += "".join(f" {percent(entry['usage']):>5}" for entry in entries)
        line += f" {percent(usage(entries[1]['demand'] + entries[2]['demand'], entries[1]['capacity'] + entries[2]['capacity'])):>6}"
        line += f" {sum(entry['over_100'] for entry in entries):6d} {sum(entry['overflow'] for entry in entries):8.0f}"
        out.append(line)
    out.append("")

out.append("Channels between bank B and bank A of each slice, with the Metal3 tracks across each before adjustment")
header = f"{'channel':<8} {'y0':>8} {'y1':>8} {'height um':>9} {'Metal3 tracks':>13}"
out.append(header)
out.append("-" * len(header))
for index, low, high, metal3 in channels:
    out.append(f"{index:<8d} {low:8.2f} {high:8.2f} {high - low:9.2f} {metal3:13d}")
out.append("")

out.append(f"Hottest {WINDOW}x{WINDOW} windows by Metal2 plus Metal3 usage, among the {len(clear)} windows whose gcells each keep half their tracks")
for count in COUNTS:
    out.append(f"  {count[:-1]} count:")
    for rank, (value, row, column) in enumerate(ranked[count][:5], 1):
        box = window_box(row, column, WINDOW)
        out.append(f"    {rank}: ({box[0]:.1f}, {box[1]:.1f}) ({box[2]:.1f}, {box[3]:.1f}) um at {percent(value)}%")
    if tightest:
        column, row = column_of(int(round(tightest[0] * dbu))), row_of(int(round(tightest[1] * dbu)))
        size = max(1, int(round((tightest[2] - tightest[0]) * dbu / gcell)))
        if row + size <= rows and column + size <= columns:
            value = window_usage(COUNTS[count], row, column, size)
            place = next((rank for rank, entry in enumerate(ranked[count], 1) if entry[1:] == (row, column)), None)
            out.append(f"    router's tightest area ({tightest[0]:g}, {tightest[1]:g}) ({tightest[2]:g}, {tightest[3]:g}) um, "
                       f"{tightest[4]:.0f}% there, is at {percent(value)}% here"
                       + (f", rank {place}" if place and size == WINDOW else ", not ranked"))
out.append("")

out.append("Per region and layer by the guide count, hottest gcell given by its centre in um")
header = (f"{'region':<20} {'layer':<7} {'capacity':>9} {'demand':>8} {'usage %':>7} {'>100%':>6} "
          f"{'overflow':>8} {'hot %':>6} {'hot x':>7} {'hot y':>7}")
out.append(header)
out.append("-" * len(header))
for name, _ in regions:
    for layer in LAYERS:
        entry = figure("guides", name, layer)
        out.append(f"{name:<20} {layer:<7} {entry['capacity']:9.0f} {entry['demand']:8.0f} {percent(entry['usage']):>7} "
                   f"{entry['over_100']:6d} {entry['overflow']:8.0f} {percent(entry['hot_usage']):>6} "
                   f"{entry['hot_x']:7.1f} {entry['hot_y']:7.1f}")
out.append("")

if router:
    out.append("Whole block beside the router's final congestion report (GRT-0096)")
    header = (f"{'layer':<7} {'capacity':>9} {'router':>9} {'ratio':>6} {'guides':>8} {'ratio':>6} "
              f"{'edges':>8} {'router':>8} {'ratio':>6} {'usage %':>7} {'router %':>8}")
    out.append(header)
    out.append("-" * len(header))
    for layer in LAYERS:
        guides_entry = figure("guides", "block", layer)
        edges_entry = figure("edges", "block", layer)
        resource, used, percent_router = router[layer]
        out.append(f"{layer:<7} {guides_entry['capacity']:9.0f} {resource:9d} {guides_entry['capacity'] / max(resource, 1):6.2f} "
                   f"{guides_entry['demand']:8.0f} {guides_entry['demand'] / max(used, 1):6.2f} "
                   f"{edges_entry['demand']:8.0f} {used:8d} {edges_entry['demand'] / max(used, 1):6.2f} "
                   f"{percent(edges_entry['usage']):>7} {percent_router:8.2f}")
    out.append("The usage % beside the router's is by the edge count.")
    out.append("")

out.append("Maps: route_regions_guides.png and route_regions_edges.png, each gcell coloured by its higher")
out.append("Metal2 or Metal3 usage (white under 50%, yellow to red up to 100%, magenta above), macros in grey,")
out.append("regions in blue and the hottest window in green.")

report = "\n".join(out) + "\n"
os.makedirs(args.out, exist_ok=True)
with open(os.path.join(args.out, "route_regions.txt"), "w") as stream:
    stream.write(report)
sys.stdout.write(report)

# --------------------------------------------------------------------
# CSV
# --------------------------------------------------------------------
fields = ["count", "region", "layer", "x0", "y0", "x1", "y1", "gcells", "capacity", "demand", "usage",
          "over_100", "overflow", "hot_usage", "hot_x", "hot_y"]
with open(os.path.join(args.out, "route_regions.csv"), "w", newline="") as stream:
    writer = csv.DictWriter(stream, fieldnames=fields)
    writer.writeheader()
    for entry in figures:
        writer.writerow({key: (f"{entry[key]:.2f}" if isinstance(entry[key], float) else entry[key]) for key in fields})

# --------------------------------------------------------------------
# Congestion maps
# --------------------------------------------------------------------
# The pictures are written as PNG by hand so that no imaging module is
# needed. North is up, so image rows run down from the die's top.
WIDTH = 1000
scale = WIDTH / (die_um[2] - die_um[0])
height = int(round((die_um[3] - die_um[1]) * scale))


def colour(value):
    if value > 100.0:
        return (230, 0, 230)
    share = (value - 50.0) / 50.0
    return (255, int(round(230 * (1.0 - share))), 0)


def fill(pixels, x0, y0, x1, y1, rgb):
    left, right = int(round((x0 - die_um[0]) * scale)), int(round((x1 - die_um[0]) * scale))
    top, bottom = int(round((die_um[3] - y1) * scale)), int(round((die_um[3] - y0) * scale))
    left, right = max(0, left), min(WIDTH, max(right, left + 1))
    run = bytes(rgb) * max(0, right - left)
    for row in range(max(0, top), min(height, max(bottom, top + 1))):
        pixels[row][3 * left:3 * right] = run


def outline(pixels, box, rgb, thickness):
    line = thickness / scale
    fill(pixels, box[0], box[1], box[2], box[1] + line, rgb)
    fill(pixels, box[0], box[3] - line, box[2], box[3], rgb)
    fill(pixels, box[0], box[1], box[0] + line, box[3], rgb)
    fill(pixels, box[2] - line, box[1], box[2], box[3], rgb)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


for count, grid in COUNTS.items():
    pixels = [bytearray(b"\xff\xff\xff" * WIDTH) for _ in range(height)]
    for row in range(rows):
        for column in range(columns):
            value = max(usage(grid[layer][row][column], capacity[layer][row][column]) for layer in ("Metal2", "Metal3"))
            if value >= 50.0:
                fill(pixels, column_edges[column] / dbu, row_edges[row] / dbu,
                     column_edges[column + 1] / dbu, row_edges[row + 1] / dbu, colour(value))
    for box in boxes.values():
        outline(pixels, box, (128, 128, 128), 2)
    for name, box in regions[1:]:
        if name.startswith("hottest"):
            if name.endswith(count):
                outline(pixels, box, (0, 160, 0), 2)
        else:
            outline(pixels, box, (0, 60, 220), 1)
    outline(pixels, die_um, (0, 0, 0), 1)
    raw = b"".join(b"\x00" + bytes(line) for line in pixels)
    with open(os.path.join(args.out, f"route_regions_{count}.png"), "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))
