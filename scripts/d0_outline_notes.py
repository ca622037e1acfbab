#!/usr/bin/env python3
# ====================================================================
# d0_outline_notes.py : D0 outline of the notes against the DEF
# ====================================================================
"""Compare the die and core of the integration notes' "D0 outline" table
with those of D0's layout.

usage: d0_outline_notes.py NOTES_RST FINAL_DEF FLOW_CONFIG

The table gives each box as four figures in um (lower left x and y, upper
right x and y). The die is the DEF's, and the core is the configuration's
CORE_AREA, which the floorplan check holds equal to the DEF's core.
"""
import re
import sys

TITLE = "D0 outline"


def fail(message):
    print(f"OUTLINE FAIL: {message}")
    sys.exit(1)


def notes_boxes(path):
    lines = open(path).read().splitlines()
    start = None
    for number, line in enumerate(lines):
        if re.match(rf"\.\. table:: {TITLE}\s*$", line):
            start = number
    if start is None:
        fail(f"no table '{TITLE}' in {path}")
    boxes = {}
    rules = 0
    for line in lines[start + 1:]:
        if re.match(r"\s*=+(\s+=+)+\s*$", line):
            rules += 1
            if rules == 3:
                break
            continue
        match = re.match(r"\s*(Die|Core)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*$", line)
        if match:
            boxes[match.group(1).lower()] = [float(value) for value in match.groups()[1:]]
    for name in ("die", "core"):
        if name not in boxes:
            fail(f"the table '{TITLE}' has no {name} row of four figures")
    return boxes


def def_die(path):
    units = None
    die = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) for value in match.groups()]
                break
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA line")
    return units, die


def config_core(path):
    core = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"export CORE_AREA\s*=\s*(.*)$", line)
            if match:
                core = match.group(1).split()
    if core is None or len(core) != 4:
        fail(f"{path} sets no CORE_AREA of four figures")
    return [float(value) for value in core]


def main():
    if len(sys.argv) != 4:
        fail("usage: d0_outline_notes.py NOTES_RST FINAL_DEF FLOW_CONFIG")
    notes = notes_boxes(sys.argv[1])
    units, die = def_die(sys.argv[2])
    core = [round(value * units) for value in config_core(sys.argv[3])]
    failed = False
    for name, actual, source in (("die", die, "the DEF"), ("core", core, "the configuration")):
        wanted = [round(value * units) for value in notes[name]]
        text = " ".join(f"{value / units:.2f}" for value in actual)
        if wanted != actual:
            print(f"OUTLINE FAIL: {name} {' '.join(f'{v:.2f}' for v in notes[name])} in the notes, {text} in {source}")
            failed = True
        else:
            print(f"OUTLINE PASS: {name} {text} in the notes and {source}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
