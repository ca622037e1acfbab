# ====================================================================
# wide_outline.py : DEF copy in an outline with 48 um channels
# ====================================================================
# The die and core are those of a build that re-derives 48 um channels
# from the bank column (963.3 + 4 x 48 um of core height). Rows above
# the new core are dropped and rows that reach the old core's east edge
# are lengthened to the new one. Pins on the north and east edges move
# with those edges. Cells and macros stay where they were.

import re
import sys

DIE = (0.0, 0.0, 1707.0, 1177.0)
CORE = (10.08, 11.34, 1696.80, 1168.02)
ROW_HEIGHT = 3.78


def fail(message):
    sys.exit(f"wide_outline: {message}")


source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
old_die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
if units is None or old_die is None:
    fail(f"no UNITS or no DIEAREA in {source}")
dbu = int(units.group(1))
die = [round(value * dbu) for value in DIE]
core = [round(value * dbu) for value in CORE]
row_height = round(ROW_HEIGHT * dbu)
old_die = [int(value) for value in old_die.groups()]
text = text.replace(f"DIEAREA ( {old_die[0]} {old_die[1]} ) ( {old_die[2]} {old_die[3]} ) ;",
                    f"DIEAREA ( {die[0]} {die[1]} ) ( {die[2]} {die[3]} ) ;", 1)

# rows
row_pattern = re.compile(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;\n", re.M)
rows = [(int(m.group(3)), int(m.group(6)) * int(m.group(7))) for m in row_pattern.finditer(text)]
if not rows:
    fail(f"no rows in {source}")
old_east = max(x + width for x, width in rows)


def new_row(match):
    x, y, count, step = int(match.group(3)), int(match.group(4)), int(match.group(6)), int(match.group(7))
    if y + row_height > core[3]:
        return ""
    if x + count * step == old_east:
        count = (core[2] - x) // step
    return f"ROW {match.group(1)} {match.group(2)} {x} {y} {match.group(5)} DO {count} BY 1 STEP {step} 0 ;\n"


text = row_pattern.sub(new_row, text)
kept = [(int(m.group(3)), int(m.group(4)), int(m.group(6)) * int(m.group(7))) for m in row_pattern.finditer(text)]
bounds = [min(x for x, y, width in kept), min(y for x, y, width in kept),
          max(x + width for x, y, width in kept), max(y for x, y, width in kept) + row_height]
if bounds != core:
    fail(f"rows span {bounds}, not the core {core}")

# pins on the north and east edges
pin_pattern = re.compile(r"(\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( )"
                         r"(-?\d+) (-?\d+)( \) N ;)")
moved = 0


def new_pin(match):
    global moved
    x, y = int(match.group(6)), int(match.group(7))
    if y + int(match.group(5)) == old_die[3]:
        y += die[3] - old_die[3]
    elif x + int(match.group(4)) == old_die[2]:
        x += die[2] - old_die[2]
    else:
        return match.group(0)
    moved += 1
    return f"{match.group(1)}{x} {y}{match.group(8)}"


pins = text.find("\nPINS ")
pins_end = text.find("\nEND PINS", pins)
if pins < 0 or pins_end < 0:
    fail(f"no PINS section in {source}")
text = text[:pins] + pin_pattern.sub(new_pin, text[pins:pins_end]) + text[pins_end:]
if moved == 0:
    fail(f"no pin on the north or east edge of {source}")

with open(target, "w") as handle:
    handle.write(text)
print(f"wide_outline: die {DIE[2]:.2f} x {DIE[3]:.2f} um, core {CORE[2] - CORE[0]:.2f} x "
      f"{CORE[3] - CORE[1]:.2f} um, {len(kept)} of {len(rows)} rows, {moved} pins moved")
