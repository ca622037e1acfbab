# ====================================================================
# move_pin.py : placed DEF with one pin moved along its edge
# ====================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--pin", default="apb_wdata[30]")
parser.add_argument("--x", type=float, default=828.0, help="new x of the pin's origin in um")
options = parser.parse_args()

with open(options.source) as handle:
    text = handle.read()

units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
pins = text.find("\nPINS ")
start = text.find(f"\n    - {options.pin} + NET ", pins)
if units is None or pins < 0 or start < 0:
    sys.exit(f"move_pin: no UNITS, no PINS or no pin {options.pin} in {options.source}")
end = text.find(";", start)
statement = text[start:end]
match = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)", statement)
if match is None:
    sys.exit(f"move_pin: {options.pin} is not placed")

x = round(options.x * int(units.group(1)))
moved = statement[:match.start()] + f"+ {match.group(1)} ( {x} {match.group(3)} )" + statement[match.end():]
with open(options.target, "w") as handle:
    handle.write(text[:start] + moved + text[end:])
print(f"move_pin: {options.pin} moved from x = {match.group(2)} to {x}")
