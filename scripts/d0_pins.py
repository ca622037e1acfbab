#!/usr/bin/env python3
# ====================================================================
# d0_pins.py : D0 pin table from A0's pin places
# ====================================================================
"""Write D0's pin table from A0's pins, keeping each pin's edge, layer
and order.

usage: d0_pins.py A0_PINS A0_DEF D0_DEF SRAM_LEFS OUT

SRAM_LEFS is a comma-separated list of the macros' LEF files. 
A0_PINS holds place_pin lines as written from A0's final DEF. West pins
keep their distance from mid height and east pins their distance from
the path queue's top edge. North and south pins within NEAR_COLUMN of
the bank column keep their x, and the others keep their distance from
the die's east edge, so that no pin is scaled onto the column.
"""
import re
import sys

NEAR_COLUMN = 400.0
SIDE_HALO = 10.0
TRACK_Y = 0.42
TRACK_X = 0.48


def fail(message):
    sys.exit(f"d0_pins: {message}")


def read_def(path):
    units = None
    die = None
    macros = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) for value in match.groups()]
            match = re.match(r"\s*- (\S+) (RM_IHPSG13\S+) \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                name, master, x, y, orient = match.groups()
                macros[name] = (master, int(x), int(y), orient)
    if units is None or die is None or not macros:
        fail(f"{path} has no UNITS, DIEAREA or macros")
    return {
        "die": [value / units for value in die],
        "macros": {name: (master, x / units, y / units, orient) for name, (master, x, y, orient) in macros.items()},
    }


def macro_sizes(path):
    sizes = {}
    name = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*MACRO (\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def landmarks(layout, sizes):
    column_east = None
    queue_top = None
    for name, (master, x, y, orient) in layout["macros"].items():
        if master not in sizes:
            fail(f"no size for {master}")
        width, height = sizes[master]
        if "u_bank_" in name:
            column_east = max(column_east or 0.0, x + width)
        elif "pathq" in name:
            queue_top = y + height
    if column_east is None or queue_top is None:
        fail("bank column or path queue not found")
    return column_east, queue_top


def snap(value, pitch):
    return round(round(value / pitch) * pitch, 3)


def main():
    if len(sys.argv) != 6:
        fail("usage: d0_pins.py A0_PINS A0_DEF D0_DEF SRAM_LEFS OUT")
    a0_pins, a0_def, d0_def, sram_lef, out = sys.argv[1:]
    sizes = {}
    for lef in sram_lef.split(","):
        sizes.update(macro_sizes(lef))
    a0 = read_def(a0_def)
    d0 = read_def(d0_def)
    a0_column, a0_queue = landmarks(a0, sizes)
    d0_column, d0_queue = landmarks(d0, sizes)
    if abs(a0_column - d0_column) > 1e-6:
        fail(f"column edge moved from {a0_column} to {d0_column}")

    a0_width, a0_height = a0["die"][2], a0["die"][3]
    d0_width, d0_height = d0["die"][2], d0["die"][3]
    west_shift = snap((d0_height - a0_height) / 2.0, TRACK_Y)
    east_shift = snap(d0_queue - a0_queue, TRACK_Y)
    north_shift = snap(d0_width - a0_width, TRACK_X)

    lines = []
    with open(a0_pins) as handle:
        for line in handle:
            match = re.match(r"place_pin -pin_name (\S+) -layer (\S+) -location \{(\S+) (\S+)\}", line)
            if not match:
                fail(f"unread line: {line.strip()}")
            name, layer, x, y = match.group(1), match.group(2), float(match.group(3)), float(match.group(4))
            if x < 1.0:
                y += west_shift
            elif x > a0_width - 1.0:
                x, y = x + d0_width - a0_width, y + east_shift
            else:
                if x - a0_column > NEAR_COLUMN:
                    x += north_shift
                if y > a0_height - 1.0:
                    y += d0_height - a0_height
                if x < d0_column + SIDE_HALO or x > d0_width - SIDE_HALO:
                    fail(f"{name} lands at x = {x:.2f}, outside {d0_column + SIDE_HALO:.2f} to {d0_width - SIDE_HALO:.2f}")
            lines.append(f"place_pin -pin_name {name} -layer {layer} -location {{{x:.2f} {y:.2f}}} -force_to_die_boundary")

    with open(out, "w") as handle:
        handle.write("# " + "=" * 68 + "\n")
        handle.write("# pins.tcl : D0 pin table, written by scripts/d0_pins.py\n")
        handle.write("# " + "=" * 68 + "\n")
        handle.write(f"# Generated from A0's pins for a D0 die of {d0_width:.2f} x {d0_height:.2f} um; do not edit by hand.\n\n")
        handle.write("\n".join(lines) + "\n")
    print(f"d0_pins: {len(lines)} pins, west {west_shift:+.2f} um, east {east_shift:+.2f} um, "
          f"north and south east group {north_shift:+.2f} um, written {out}")


if __name__ == "__main__":
    main()
