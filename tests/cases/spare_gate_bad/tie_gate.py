# ====================================================================
# tie_gate.py : placed DEF with a spare gate enable tied low
# ====================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--cluster", default="spare_000")
options = parser.parse_args()

gate_pin = f"( {options.cluster}_slgcp_1_0 GATE )"
shared_net = f"{options.cluster}_low_0"

with open(options.source) as source:
    text = source.read()

start = text.find("\nNETS ")
end = text.find("\nEND NETS", start)
if start < 0 or end < 0:
    sys.exit(f"tie_gate: no NETS section in {options.source}")

# One statement a net, from its dash to its semicolon
statements = re.split(r"(?m)^(?=\s*- )", text[start:end])
moved = 0
for index, statement in enumerate(statements):
    name = re.match(r"\s*- (\S+)", statement)
    if name is None:
        continue
    if name.group(1) != shared_net and gate_pin in statement:
        own_net = name.group(1)
        statements[index] = statement.replace(" " + gate_pin, "", 1)
        moved += 1
    elif name.group(1) == shared_net:
        statements[index] = statement.replace(shared_net, f"{shared_net} {gate_pin}", 1)
        moved += 1
if moved != 2:
    sys.exit(f"tie_gate: {gate_pin} or the net {shared_net} not found")

with open(options.target, "w") as target:
    target.write(text[:start] + "".join(statements) + text[end:])
print(f"tie_gate: {gate_pin} moved from {own_net} to {shared_net}")
