# deliberate test bug: the flop behind one output port has its reset pin tied high, so it keeps its power-up state
# ====================================================================
# tie_reset.py : netlist copy with one flop's reset tied off
# ====================================================================

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: python3 tie_reset.py NETLIST PORT OUTPUT")
netlist_in, port, netlist_out = sys.argv[1:]

with open(netlist_in) as file:
    text = file.read()

# Instances and the nets on their pins
# An escaped name ends at a space.
instance_pattern = re.compile(r"^ *(sg13g2_\w+|RM_\w+) +(\\\S+ |\S+) *\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")
driver = {}
instances = {}
for match in instance_pattern.finditer(text):
    cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
    pins = {pin: net.strip() for pin, net in pin_pattern.findall(body)}
    instances[name] = (cell, pins, match.start(3), match.end(3))
    for pin in ("Q", "X", "Y"):
        if pin in pins:
            driver[pins[pin]] = name
if not instances:
    sys.exit(f"no cell instances found in {netlist_in}")

# Walk back from the port through buffers and inverters to a flop
net = port
chain = []
while True:
    if net not in driver:
        sys.exit(f"net {net} has no driver in the netlist")
    name = driver[net]
    cell, pins, body_start, body_end = instances[name]
    chain.append(name)
    if "RESET_B" in pins:
        break
    if not re.match(r"sg13g2_(buf|inv)_\d+$", cell) or len(chain) > 20:
        sys.exit(f"{port} is not driven by a flop through buffers ({' <- '.join(chain)})")
    net = pins["A"]

reset_net = pins["RESET_B"]
body = text[body_start:body_end]
body = body.replace(f".RESET_B({reset_net})", ".RESET_B(1'b1)", 1)
text = text[:body_start] + body + text[body_end:]

with open(netlist_out, "w") as file:
    file.write(text)
print(f"{port} <- {' <- '.join(chain)}: RESET_B moved from {reset_net} to 1'b1")
