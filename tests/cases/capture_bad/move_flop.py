# ====================================================================
# move_flop.py : placed DEF with one capture flop moved off its pins
# ====================================================================
# Moves the age macro's capture flop of bit 5 by 200 um to the west,
# which the capture flop rule of the floorplan check must catch.

import re
import sys

source, target = sys.argv[1:3]
flop = "u_age.u_macro.q\\[5\\]$_DFF_P_"
shift_um = 200

with open(source) as handle:
    text = handle.read()

units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
start = text.find("- " + flop + " ")
if units is None or start < 0:
    sys.exit(f"move_flop: no UNITS or no component {flop} in {source}")
end = text.find(";", start)
statement = text[start:end]
match = re.search(r"\+ PLACED \( (-?\d+) (-?\d+) \)", statement)
if match is None:
    sys.exit(f"move_flop: {flop} is not placed")
x = int(match.group(1)) - shift_um * int(units.group(1))
moved = statement[:match.start()] + f"+ PLACED ( {x} {match.group(2)} )" + statement[match.end():]
with open(target, "w") as handle:
    handle.write(text[:start] + moved + text[end:])
