# ====================================================================
# unit_picture.py : placed cells coloured by unit, drawn by KLayout
# ====================================================================

import argparse
import collections
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--title", required=True)
parser.add_argument("--width", type=int, default=1000)
parser.add_argument("--table")
parser.add_argument("out")
args = parser.parse_args()

# --------------------------------------------------------------------
# Cell sizes and output pins
# --------------------------------------------------------------------
sizes = {}
outputs = collections.defaultdict(set)
for lef in args.lef:
    master = pin = None
    for line in open(lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master, pin = words[1], None
        elif words[0] == "SIZE" and master:
            sizes[master] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and master:
            pin = words[1]
        elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
            outputs[master].add(pin)

# --------------------------------------------------------------------
# Components and nets of the DEF
# --------------------------------------------------------------------
placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
cells = {}
nets = []
die = None
dbu_per_micron = 1000
section = None
net_pins = None
with open(args.def_file) as stream:
    for line in stream:
        head = line.split(None, 1)[0] if line.strip() else ""
        if head == "UNITS":
            dbu_per_micron = int(line.split()[3])
        elif head == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = numbers[0:4]
        elif head in ("COMPONENTS", "NETS"):
            section = head
        elif head == "END":
            section = None
        elif section == "COMPONENTS":
            match = placed.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                cells[name.replace("\\", "")] = (master, int(x), int(y), orient)
        elif section == "NETS":
            if head == "-":
                net_pins = []
                nets.append((line.split()[1], net_pins))
            if net_pins is None:
                continue
            body = line.split("+", 1)
            for instance, pin in connection.findall(body[0]):
                if instance != "PIN":
                    net_pins.append((instance.replace("\\", ""), pin))
            if len(body) > 1 or line.rstrip().endswith(";"):
                net_pins = None

# --------------------------------------------------------------------
# Units by instance name
# --------------------------------------------------------------------
# Flops, ties and clock gates keep their RTL hierarchy in the name. The
# gates that synthesis flattened are given a unit further down.
units = [
    ("ingest",  "Ingest",                                            "#e8820c"),
    ("bank0",   "Slice 0 banks and window",                          "#9ecae1"),
    ("score0",  "Slice 0 scorers and select",                        "#2162b0"),
    ("bank1",   "Slice 1 banks and window",                          "#a1d99b"),
    ("score1",  "Slice 1 scorers and select",                        "#238b45"),
    ("bank2",   "Slice 2 banks and window",                          "#cbb8e0"),
    ("score2",  "Slice 2 scorers and select",                        "#6a3d9a"),
    ("bank3",   "Slice 3 banks and window",                          "#8fd6cf"),
    ("score3",  "Slice 3 scorers and select",                        "#0f7f7a"),
    ("planner", "Planner",                                           "#d7261e"),
    ("age",     "Age",                                               "#8c5a2b"),
    ("pathq",   "Path queue",                                        "#e7298a"),
    ("frame",   "Frame sequencer",                                   "#e6c619"),
    ("regs",    "Register file",                                     "#7a7a14"),
    ("bridge",  "APB bridge",                                        "#f59db8"),
    ("spare",   "Spare clusters",                                    "#111111"),
    ("other",   "Clock tree, buffers, repair, reset synchronizers",  "#c4c4c4"),
]
prefixes = [
    ("u_ingest.", "ingest"), ("u_planner.", "planner"), ("u_age.", "age"),
    ("u_pathq.", "pathq"), ("u_frame.", "frame"), ("u_regs.", "regs"),
    ("u_bridge.", "bridge"), ("spare_", "spare"),
    ("u_core_reset.", "other"), ("u_apb_reset.", "other"),
]
slice_name = re.compile(r"^g_slice\[(\d)\]\.u_slice\.(\w+)")
score_parts = ("g_scorer", "partials", "legal", "cost_copy", "legal_copy",
               "best_key", "best_column", "best_word0", "best_high", "u_score_gate", "u_best_gate")
repair_name = re.compile(r"^(fanout|rebuffer|load_slew|hold|max_cap|input|output|split|wire)\d+$|^scan_(in|out)")
clock_name = re.compile(r"^(clkbuf|clknet|clock_|ctree_)")
skipped = re.compile(r"^sg13g2_(fill|decap|antenna)")

unit_of = {}
for name, (master, *_) in cells.items():
    if skipped.match(master):
        continue
    if master not in sizes:
        raise SystemExit(f"{name}: no LEF gives the size of {master}")
    match = slice_name.match(name)
    if match:
        part = "score" if match.group(2) in score_parts else "bank"
        unit_of[name] = part + match.group(1)
        continue
    for prefix, unit in prefixes:
        if name.startswith(prefix):
            unit_of[name] = unit
            break
    else:
        unit_of[name] = "other" if repair_name.match(name) or clock_name.match(name) else None

# --------------------------------------------------------------------
# Flattened gates by the cells that they drive
# --------------------------------------------------------------------
# A gate takes the unit that most of the cells on its output nets carry,
# which follows the RTL, where the logic ahead of a register sits in its
# module. Gates that reach no such cell then take the unit of any
# neighbour. Clock, scan and reset pins are left out, because they join
# units that share no logic, and so are nets of more than 32 cells.
# Buffers and repair cells carry the unit across but are drawn grey.
ignored_pins = {"CLK", "GCLK", "SCD", "SCE", "RESET_B", "A_CLK", "A_BIST_CLK"}
sinks_of = collections.defaultdict(set)
neighbours = collections.defaultdict(set)
for name, pins in nets:
    if clock_name.match(name) or any(pin in ("CLK", "GCLK") for _, pin in pins):
        continue
    members = [(instance, pin) for instance, pin in pins if pin not in ignored_pins and instance in unit_of]
    if not 1 < len(members) <= 32:
        continue
    drivers = [instance for instance, pin in members if pin in outputs[cells[instance][0]]]
    for driver in drivers:
        sinks_of[driver].update(instance for instance, _ in members if instance != driver)
    for instance, _ in members:
        neighbours[instance].update(other for other, _ in members if other != instance)

# Ties go to the unit listed first, so that the picture repeats.
rank = {unit: index for index, (unit, _, _) in enumerate(units)}
carried = {name: unit for name, unit in unit_of.items() if unit not in (None, "other")}
rounds = 0
for links in (sinks_of, neighbours):
    while True:
        found = {}
        for name in unit_of:
            if name in carried:
                continue
            votes = collections.Counter(carried[other] for other in links[name] if other in carried)
            if votes:
                found[name] = max(votes, key=lambda unit: (votes[unit], -rank[unit]))
        if not found:
            break
        carried.update(found)
        rounds += 1
for name, unit in unit_of.items():
    if unit is None:
        unit_of[name] = carried.get(name, "other")
unplaced = sum(1 for name in unit_of if name not in carried and unit_of[name] != "other")
if not carried:
    raise SystemExit(f"{args.def_file}: no placed cell has a unit")

# --------------------------------------------------------------------
# Layout of the picture
# --------------------------------------------------------------------
layout = db.Layout()
layout.dbu = 1.0 / dbu_per_micron
top = layout.create_cell("units")
layer_of = {unit: layout.layer(index + 1, 0) for index, (unit, _, _) in enumerate(units)}
macro_layer = layout.layer(100, 0)
text_layer = layout.layer(101, 0)
die_layer = layout.layer(102, 0)

macros = []
area = collections.Counter()
count = collections.Counter()
for name, unit in unit_of.items():
    master, x, y, orient = cells[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(x, y, x + round(width * dbu_per_micron), y + round(height * dbu_per_micron))
    if master.startswith("RM_IHPSG13"):
        macros.append((name, box))
        continue
    top.shapes(layer_of[unit]).insert(box)
    area[unit] += width * height
    count[unit] += 1

generator = db.TextGenerator.default_generator()


def write(text, x, y, height, anchor="left"):
    region = generator.text(text, layout.dbu, height / generator.dheight())
    bounds = region.bbox()
    if anchor == "center":
        x -= bounds.width() // 2
        y -= bounds.height() // 2
    top.shapes(text_layer).insert(region.moved(x - bounds.left, y - bounds.bottom))


# Macro outlines and names
for name, box in macros:
    top.shapes(macro_layer).insert(box)
    match = re.match(r"g_slice\[(\d)\]\.u_slice\.u_bank_([ab])", name)
    if match:
        label = f"slice {match.group(1)} bank {match.group(2).upper()}"
    else:
        label = "age" if name.startswith("u_age") else "path queue" if name.startswith("u_pathq") else name
    height = min(box.height() / dbu_per_micron * 0.3, box.width() / dbu_per_micron / len(label) * 1.1, 36)
    write(label, box.center().x, box.center().y, height, "center")

# Die and legend to its right
die_box = db.Box(*die)
top.shapes(die_layer).insert(die_box)
micron = dbu_per_micron
text_height = 24
legend_x = die_box.right + 60 * micron
legend_y = die_box.top - 40 * micron
write(args.title, die_box.left, die_box.top + 30 * micron, 40)
for unit, label, _ in units:
    if not count[unit] and unit != "other":
        continue
    swatch = db.Box(legend_x, legend_y - 30 * micron, legend_x + 40 * micron, legend_y)
    top.shapes(layer_of[unit]).insert(swatch)
    write(label, legend_x + 55 * micron, legend_y - 27 * micron, text_height)
    legend_y -= 52 * micron
write("Macros outlined, fill and antenna cells left out", legend_x, legend_y - 27 * micron, text_height)

if args.table:
    with open(args.table, "w") as table:
        table.write(f"# {args.def_file}: {len(unit_of)} cells, {rounds} rounds, {unplaced} without a unit\n")
        table.write(f"{'unit':<10}{'cells':>8}{'area_um2':>12}\n")
        for unit, _, _ in units:
            table.write(f"{unit:<10}{count[unit]:>8}{area[unit]:>12.1f}\n")

# --------------------------------------------------------------------
# Image
# --------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()


def show(layer_number, fill, frame, dither, width=1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer_number}/0"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


for index, (unit, _, colour) in enumerate(units):
    show(index + 1, colour, colour, 0)
show(100, "#ffffff", "#000000", 1, 2)
show(102, "#ffffff", "#000000", 1, 1)
show(101, "#000000", "#000000", 0)

view.max_hier()
bounds = top.bbox().enlarged(20 * micron, 20 * micron)
height = round(args.width * bounds.height() / bounds.width())
view.save_image_with_options(args.out, args.width, height, 0, 2, 0,
                             bounds.to_dtype(layout.dbu), False)
print(f"{args.out}: {len(unit_of)} cells, {rounds} rounds, {unplaced} without a unit")
