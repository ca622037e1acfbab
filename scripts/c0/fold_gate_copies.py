#!/usr/bin/env python3
# ====================================================================
# fold_gate_copies.py : the layout's clock gate copies folded back
# ====================================================================
"""Fold each clock gate copy of a routed netlist back onto its original.

The clock tree stage of C0 splits a clock gate whose registers spread
wide, and gives every part but the first a copy of the gate, named
ORIGINAL_splitN (flow/clock_tree.tcl, SCHED_GATE_SPLIT_SPAN). The
equivalence checker can't pair such copies with the RTL's one gate. A
copy is folded only where it is a copy in fact:

- it is the same cell as its original, and the original exists;
- its enable (GATE) and test input (SCE) come from the same net as the
  original's, through buffers or pairs of inverters alone;
- its clock (CLK) comes from the same clock port as the original's,
  through buffers, inverter pairs and delay cells alone.

The folded copy is removed, and the net on its output joins the
original's output net, so that its registers sit behind the original.
Any other case stops the fold with FOLD FAIL and exit 1.

    fold_gate_copies.py NETLIST FOLDED_NETLIST
"""

import re
import sys

GATE_CELL = "sg13g2_slgcp_1"
PASS_CELLS = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")
NAME = r"(?:\\\S+ |[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*(\w+)\s+(" + NAME + r")\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(" + NAME + r"(?:\s*\[\d+\])?)\s*\)")
OUTPUTS = ("X", "Y", "Q", "GCLK", "Q_N")


def fail(message):
    print(f"FOLD FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.strip()


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    body_start = text.find("\nmodule sched")
    if body_start < 0:
        fail(f"no module sched in {source}")

    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text, body_start):
        cell, name, pins = match.group(1), plain(match.group(2)), match.group(3)
        if cell in ("module", "input", "output", "wire"):
            continue
        connections = {pin: plain(net) for pin, net in PIN.findall(pins)}
        instances[name] = (cell, connections, match.span())
        for pin in OUTPUTS:
            if pin in connections:
                drivers[connections[pin]] = (cell, connections)

    def root(net, allow_delays):
        """The net that drives this one through buffers and inverter pairs."""
        parity = 0
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            cell, connections = drivers[net]
            if INVERTERS.match(cell):
                parity ^= 1
            elif not (PASS_CELLS.match(cell) and (allow_delays or cell.startswith("sg13g2_buf_"))):
                break
            net = connections.get("A")
            if net is None:
                break
        return net, parity

    copies = sorted(name for name in instances if re.search(r"_split\d+$", name))
    if not copies:
        fail("the netlist holds no gate copy")
    renames = {}
    removed = []
    for copy in copies:
        cell, connections, span = instances[copy]
        original = re.sub(r"_split\d+$", "", copy)
        if original not in instances:
            fail(f"{copy} has no original {original}")
        original_cell, original_connections, _ = instances[original]
        if cell != GATE_CELL or original_cell != GATE_CELL:
            fail(f"{copy} is a {cell}, its original a {original_cell}")
        for pin in ("GATE", "SCE"):
            if root(connections[pin], False) != root(original_connections[pin], False):
                fail(f"{copy} {pin} comes from {root(connections[pin], False)}, "
                     f"its original's from {root(original_connections[pin], False)}")
        clock = root(connections["CLK"], True)
        original_clock = root(original_connections["CLK"], True)
        if clock != original_clock:
            fail(f"{copy} CLK comes from {clock}, its original's from {original_clock}")
        renames[connections["GCLK"]] = original_connections["GCLK"]
        removed.append(span)

    # Remove the copies from the end, then join their output nets
    for start, end in sorted(removed, reverse=True):
        text = text[:start] + text[end:]
    for old, new in renames.items():
        escaped = re.escape(old)
        text = re.sub(r"^\s*wire\s+" + escaped + r"\s*;\n", "", text, flags=re.M)
        text = re.sub(r"(?<![\w$\\])" + escaped + r"(?![\w$])", new, text)
    with open(target, "w") as handle:
        handle.write(text)
    print(f"FOLD PASS: {len(copies)} gate copies folded onto {len(set(renames.values()))} originals, "
          "each with the original's enable, test input and clock")


main()
