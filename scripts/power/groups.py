#!/usr/bin/env python3
# ====================================================================
# groups.py : clock gates and register enable groups by unit
# ====================================================================
"""Clock gates and enable groups of a design file, counted in the workload run.

prepare elaborates the design, lists every clock gate and every group of
registers that load under one enable net, and writes a counting copy.
collect joins the counts of a run to the groups and writes the tables.
"""

import json
import os
import re
import sys

import sympy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import enables  # noqa: E402

GATE_CELL = "sg13g2_slgcp_1"
FLOP_CELLS = {"$dff", "$adff", "$dffe", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre",
              "$sdff", "$sdffe", "$sdffce"}
LOGIC_CELLS = {"$and", "$or", "$xor", "$xnor", "$not", "$logic_and", "$logic_or", "$logic_not",
               "$reduce_or", "$reduce_bool", "$reduce_and", "$eq", "$ne", "$mux"}
UNITS = [
    ("u_regs.", "Register file"),
    ("u_bridge.", "APB bridge"),
    ("u_pathq.", "Path queue"),
    ("u_frame.", "Frame sequencer"),
    ("g_slice[0].u_slice.", "Slice 0"),
    ("g_slice[1].u_slice.", "Slice 1"),
    ("g_slice[2].u_slice.", "Slice 2"),
    ("g_slice[3].u_slice.", "Slice 3"),
    ("u_ingest.", "Ingest"),
    ("u_age.", "Age grid"),
    ("u_planner.", "Planner"),
    ("u_core_reset.", "Reset synchronizers"),
    ("u_apb_reset.", "Reset synchronizers"),
]
MODULES = [
    ("u_regs.", "sched_regs"),
    ("u_bridge.", "sched_apb_bridge"),
    ("u_pathq.", "sched_pathq"),
    ("u_frame.", "sched_frame"),
    ("g_slice[0].u_slice.", "sched_slice"),
    ("g_slice[1].u_slice.", "sched_slice"),
    ("g_slice[2].u_slice.", "sched_slice"),
    ("g_slice[3].u_slice.", "sched_slice"),
    ("u_ingest.", "sched_ingest"),
    ("u_age.", "sched_age"),
    ("u_planner.", "sched_planner"),
    ("u_core_reset.", "sched_reset_sync"),
    ("u_apb_reset.", "sched_reset_sync"),
]


def fail(message):
    sys.stderr.write(f"GROUPS ERROR: {message}\n")
    sys.exit(1)


def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return prefix, unit
    return "", "Top"


# ====================================================================
# Names and expressions
# ====================================================================
class Netlist:
    def __init__(self, module):
        self.module = module
        self.names = enables.bit_names(module)
        self.nets = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name") or name.startswith("$"):
                continue
            self.nets.setdefault(tuple(net["bits"]), []).append(name)
        self.driver = {}
        for cell_name, cell in module["cells"].items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction != "output":
                    continue
                for position, bit in enumerate(cell["connections"][port]):
                    if not isinstance(bit, str):
                        self.driver[bit] = (cell_name, port, position)

    def bit_name(self, bit, prefix):
        """(name, index, width) of a bit, nearest the prefix's level, or None."""
        entries = self.names.get(bit, [])
        if not entries:
            return None
        if not prefix:
            return entries[0]
        return min(entries, key=lambda entry: self.rank(entry[0], prefix))

    def rank(self, name, prefix):
        local = name.startswith(prefix)
        rest = name[len(prefix):] if local else name
        return (not local, rest.count("."), len(rest), rest)

    def short(self, name, prefix):
        return name[len(prefix):] if prefix and name.startswith(prefix) else name

    def signal(self, bits, prefix):
        """A vector by its public name or a range of one, or None."""
        candidates = list(self.nets.get(tuple(bits), []))
        for name, low, width in self.names.get(bits[0], []):
            if width > 1 and all(any(entry[0] == name and entry[1] == low + offset
                                     for entry in self.names.get(bit, []))
                                 for offset, bit in enumerate(bits)):
                candidates.append((name, low, width))
        if not candidates:
            return None
        best = min(candidates, key=lambda item: self.rank(item if isinstance(item, str) else item[0], prefix))
        if isinstance(best, str):
            return self.short(best, prefix)
        name, low, width = best
        label = self.short(name, prefix)
        if len(bits) == width:
            return label
        if len(bits) == 1:
            return f"{label}[{low}]"
        return f"{label}[{low + len(bits) - 1}:{low}]"

    def formula(self, bit, prefix, expand=False, deep=False):
        """A bit as a formula over named signals. The bit's own name is
        kept unless expand is set or it is a clock gate's enable port. A
        deep formula names only flops, ports and cells other than logic."""
        self.deep = deep
        self.cache = {}
        return self.boolean(bit, prefix, 0, expand)

    def expression(self, bits, prefix, expand=False):
        """A single bit as a minimal sum of products over named signals."""
        formula = self.formula(bits[0], prefix, expand)
        if len(formula.free_symbols) <= 10:
            formula = sympy.simplify_logic(formula, form="dnf")
        return str(formula).replace("~", "!")

    def atom(self, label):
        return sympy.Symbol(label)

    def leaf(self, bit):
        source = self.driver.get(bit)
        return source is None or self.module["cells"][source[0]]["type"] not in LOGIC_CELLS

    def boolean(self, bit, prefix, depth, expand=False):
        if bit in ("0", "1"):
            return sympy.true if bit == "1" else sympy.false
        if isinstance(bit, str):
            return self.atom("x")
        if self.deep and depth > 0 and bit in self.cache:
            return self.cache[bit]
        named = self.signal([bit], prefix)
        if self.deep:
            if self.leaf(bit) or depth > 60:
                return self.atom(named or self.operands(bit, prefix, 3))
            result = self.logic(bit, prefix, depth, named)
            self.cache[bit] = result
            return result
        if named is not None and (depth > 0 or not (expand or named.endswith(".enable"))):
            return self.atom(named)
        return self.logic(bit, prefix, depth, named)

    def logic(self, bit, prefix, depth, named):
        source = self.driver.get(bit)
        if source is None or depth > 12:
            return self.atom(named or "?")
        cell = self.module["cells"][source[0]]
        kind = cell["type"]
        ports = cell["connections"]
        index = source[2]

        def one(port, position=0):
            return self.boolean(ports[port][position], prefix, depth + 1)

        def any_bit(port):
            return sympy.Or(*[self.boolean(item, prefix, depth + 1) for item in ports[port]])

        def equal(first, second):
            if all(item in ("0", "1") for item in second):
                return sympy.And(*[self.boolean(item, prefix, depth + 1) if value == "1"
                                   else sympy.Not(self.boolean(item, prefix, depth + 1))
                                   for item, value in zip(first, second)])
            if self.deep:
                return sympy.And(*[sympy.Not(sympy.Xor(self.boolean(left, prefix, depth + 1),
                                                       self.boolean(right, prefix, depth + 1)))
                                   for left, right in zip(first, second)])
            left = self.signal(first, prefix) or "?"
            right = self.signal(second, prefix) or "?"
            return self.atom(f"({left} == {right})")

        constant = kind in ("$eq", "$ne") and all(item in ("0", "1") for item in ports["B"])
        if constant and len(ports["A"]) > 1 and not self.deep:
            vector = self.signal(ports["A"], prefix)
            if vector is not None:
                value = int("".join(reversed(ports["B"])), 2)
                return self.atom(f"({vector} {'==' if kind == '$eq' else '!='} {value})")
        if kind in ("$eq", "$ne"):
            width = max(len(ports["A"]), len(ports["B"]))
            first = ports["A"] + ["0"] * (width - len(ports["A"]))
            second = ports["B"] + ["0"] * (width - len(ports["B"]))
            result = equal(first, second)
            return result if kind == "$eq" else sympy.Not(result)
        if kind in ("$and", "$or", "$xor", "$xnor"):
            first, second = one("A", index), one("B", index)
            return {"$and": sympy.And, "$or": sympy.Or, "$xor": sympy.Xor}.get(
                kind, lambda left, right: sympy.Not(sympy.Xor(left, right)))(first, second)
        if kind in ("$logic_and", "$logic_or"):
            combine = sympy.And if kind == "$logic_and" else sympy.Or
            return combine(any_bit("A"), any_bit("B"))
        if kind == "$not":
            return sympy.Not(one("A", index))
        if kind == "$logic_not":
            return sympy.Not(any_bit("A"))
        if kind in ("$reduce_or", "$reduce_bool", "$reduce_and") and not self.deep and len(ports["A"]) > 1:
            vector = self.signal(ports["A"], prefix)
            if vector is not None:
                return self.atom(f"{'&' if kind == '$reduce_and' else '|'}{vector}")
        if kind in ("$reduce_or", "$reduce_bool"):
            return any_bit("A")
        if kind == "$reduce_and":
            return sympy.And(*[self.boolean(item, prefix, depth + 1) for item in ports["A"]])
        if kind == "$mux":
            select = one("S")
            return sympy.Or(sympy.And(select, self.boolean(ports["B"][index], prefix, depth + 1)),
                            sympy.And(sympy.Not(select), self.boolean(ports["A"][index], prefix, depth + 1)))
        return self.atom(named or self.operands(bit, prefix, 3))

    def operands(self, bit, prefix, depth):
        """Label of a cell output bit by the cell's type and inputs."""
        source = self.driver.get(bit)
        if source is None or depth == 0:
            return "?"
        cell = self.module["cells"][source[0]]

        def label(item):
            if isinstance(item, str):
                return item
            return self.signal([item], prefix) or self.operands(item, prefix, depth - 1)

        inputs = [f"{port}={{{','.join(label(item) for item in bits)}}}"
                  for port, bits in sorted(cell["connections"].items())
                  if cell.get("port_directions", {}).get(port) == "input"]
        return f"{cell['type'].lstrip('$')}({', '.join(inputs)})[{source[2]}]"


def condensed(indices):
    ranges = []
    for index in sorted(indices):
        if ranges and index == ranges[-1][1] + 1:
            ranges[-1][1] = index
        else:
            ranges.append([index, index])
    return ",".join(f"{high}:{low}" if high != low else f"{low}" for low, high in
                    ((first, last) for first, last in ranges))


def register_list(netlist, bits, prefix, source_of):
    """Registers of a set of flop bits, as name or name[range]."""
    chosen = {}
    widths = {}
    for bit in bits:
        entry = owner(netlist, bit, source_of[bit])
        if entry is None:
            chosen.setdefault("?", set()).add(0)
            continue
        name, index, width = entry
        chosen.setdefault(name, set()).add(index)
        widths[name] = width
    labels = []
    sources = {source_of[bit] for bit in bits}
    for name in sorted(chosen):
        label = netlist.short(name, prefix)
        offset = netlist.module["netnames"].get(name, {}).get("offset", 0)
        full = set(range(offset, offset + widths.get(name, 1)))
        elements = array_elements(name, chosen[name], sources)
        if chosen[name] == full and elements is None:
            labels.append(label)
        elif elements is not None:
            labels.append(", ".join(f"{label}[{element}]" for element in elements))
        else:
            labels.append(f"{label}[{condensed(chosen[name])}]")
    return ", ".join(labels)


def array_elements(name, indices, sources):
    """Whole elements of an unpacked array declared as logic [W-1:0] name [N]."""
    base = name.rpartition(".")[2]
    for source in sources:
        if source not in SOURCES:
            path = os.path.join(enables.ROOT, source)
            SOURCES[source] = open(path).read() if source and os.path.exists(path) else ""
        match = re.search(rf"logic\s*\[(\d+):0\]\s*{re.escape(base)}\s*\[(\d+)\]\s*;", SOURCES[source])
        if not match:
            continue
        width, count = int(match.group(1)) + 1, int(match.group(2))
        elements = sorted({count - 1 - index // width for index in indices})
        covered = {index for element in elements for index in range((count - 1 - element) * width,
                                                                       (count - element) * width)}
        return elements if covered == set(indices) else None
    return None


# ====================================================================
# Gates and groups
# ====================================================================
def flop_bits(module, netlist):
    """{clock bit: [Q bits]}, {Q bit: (enable bit, polarity, how) or None}
    and {Q bit: source file}.

    A flop's enable is its own enable pin, else the select of a multiplexer
    at its D input that feeds its Q back, else that of a flop with the same
    D input, clock, reset and reset value, whose value it always copies.
    """
    by_clock = {}
    enable_of = {}
    source_of = {}
    inputs = {}
    for cell in module["cells"].values():
        if cell["type"] not in FLOP_CELLS:
            continue
        connections = cell["connections"]
        clock = connections["CLK"][0]
        enable = None
        if "EN" in connections:
            polarity = int(str(cell["parameters"].get("EN_POLARITY", "1")), 2)
            enable = (connections["EN"][0], polarity, "enable")
        reset = connections.get("ARST", [None])[0]
        reset_value = str(cell["parameters"].get("ARST_VALUE", ""))
        source = cell.get("attributes", {}).get("src", "").split("|")[0].rsplit(":", 1)[0]
        for position, bit in enumerate(connections["Q"]):
            by_clock.setdefault(clock, []).append(bit)
            enable_of[bit] = enable
            source_of[bit] = source
            value = reset_value[len(reset_value) - 1 - position] if reset_value else None
            inputs[bit] = (connections["D"][position], clock, reset, value)

    # Hold multiplexers
    for bit, (data, _, _, _) in inputs.items():
        if enable_of[bit] is not None or data not in netlist.driver:
            continue
        cell_name, port, position = netlist.driver[data]
        cell = module["cells"][cell_name]
        if cell["type"] != "$mux":
            continue
        if cell["connections"]["A"][position] == bit:
            enable_of[bit] = (cell["connections"]["S"][0], 1, "hold")
        elif cell["connections"]["B"][position] == bit:
            enable_of[bit] = (cell["connections"]["S"][0], 0, "hold")

    # Copies
    by_input = {}
    for bit, key in inputs.items():
        by_input.setdefault(key, []).append(bit)
    for bit, key in inputs.items():
        if enable_of[bit] is not None or key[2] is None:
            continue
        for other in by_input[key]:
            if enable_of[other] is not None and enable_of[other][2] != "copy":
                enable_of[bit] = enable_of[other][:2] + ("copy",)
                break
    return by_clock, enable_of, source_of


def module_of(path):
    """Module of an instance path, None for a wrapper below a unit."""
    if not path:
        return "sched"
    for prefix, module in MODULES:
        if path + "." == prefix:
            return module
    return None


SOURCES = {}


def owner(netlist, bit, source):
    """Name of a flop bit in the module whose file assigns it."""
    entries = netlist.names.get(bit, [])
    stem = os.path.splitext(os.path.basename(source))[0]
    wrapper = stem not in {module for _, module in MODULES} | {"sched"}
    chosen = [entry for entry in entries
              if module_of(entry[0].rpartition(".")[0]) == (None if wrapper else stem)]
    if source not in SOURCES:
        path = os.path.join(enables.ROOT, source)
        SOURCES[source] = open(path).read() if source and os.path.exists(path) else ""
    assigned = [entry for entry in chosen
                if re.search(rf"\b{re.escape(entry[0].rpartition('.')[2])}\s*(\[[^\]]*\]\s*)*<=", SOURCES[source])]
    chosen = assigned or chosen or entries
    if not chosen:
        return None
    return max(chosen, key=lambda entry: (entry[0].count("."), entry[2], entry[0]))


def find_groups(module, netlist):
    by_clock, enable_of, source_of = flop_bits(module, netlist)
    clock_names = {}
    entries = []

    # Clock gates, each with the flops on its output
    for cell_name, cell in sorted(module["cells"].items()):
        if cell["type"] != GATE_CELL:
            continue
        instance = cell_name[:-len(".u_cell")] if cell_name.endswith(".u_cell") else cell_name
        prefix, unit = unit_of(instance)
        connections = cell["connections"]
        gclk = connections["GCLK"][0]
        clock = connections["CLK"][0]
        entries.append({"kind": "gate", "unit": unit, "name": netlist.short(instance, prefix),
                        "enable": netlist.expression(connections["GATE"], prefix),
                        "enable_bit": connections["GATE"][0], "polarity": 1, "clock_bit": clock,
                        "flops": len(by_clock.get(gclk, [])), "bits": by_clock.get(gclk, [])})
        clock_names[gclk] = netlist.short(instance, prefix)

    # Registers under one enable net, split by unit
    groups = {}
    for bit, enable in enable_of.items():
        if enable is None or isinstance(enable[0], str):
            continue
        groups.setdefault(enable[:2], []).append(bit)
    groups_of = {bit: enable for enable, bits in groups.items() for bit in bits}
    # Enables of equal logic form one group, in one unit and clock
    clock_of = {bit: clock for clock, bits in by_clock.items() for bit in bits}
    split = {}
    texts = {}
    for (enable_bit, polarity), bits in groups.items():
        for bit in bits:
            entry = owner(netlist, bit, source_of[bit])
            prefix, unit = unit_of(entry[0] if entry else "")
            if (enable_bit, polarity, prefix) not in texts:
                text = netlist.expression([enable_bit], prefix)
                texts[(enable_bit, polarity, prefix)] = text if polarity else f"!({text})"
            text = texts[(enable_bit, polarity, prefix)]
            split.setdefault((unit, prefix, text, clock_of[bit]), []).append(bit)
    for (unit, prefix, text, clock), bits in sorted(split.items(), key=lambda item: (item[0][0], item[0][2])):
        clock_label = clock_names.get(clock) or netlist.signal([clock], "") or "?"
        first = groups_of[bits[0]]
        entries.append({"kind": "group", "unit": unit, "name": register_list(netlist, bits, prefix, source_of),
                        "enable": text, "enable_bit": first[0], "polarity": first[1],
                        "clock_bit": clock, "clock": clock_label, "flops": len(bits), "bits": bits})

    # Flop totals by unit
    totals = {}
    for bit, enable in enable_of.items():
        entry = owner(netlist, bit, source_of[bit])
        _, unit = unit_of(entry[0] if entry else "")
        gated = clock_of[bit] in clock_names
        row = totals.setdefault(unit, {"flops": 0, "gated": 0, "enabled": 0})
        row["flops"] += 1
        row["gated"] += int(gated)
        row["enabled"] += int(enable is not None and not gated)
    return entries, totals


def prepare(out_dir, design_file):
    os.makedirs(out_dir, exist_ok=True)
    top, elaborated = enables.elaborate(out_dir, design_file, merge=True)
    if top not in elaborated["modules"]:
        fail(f"the elaborated design has no module {top}")
    module = elaborated["modules"][top]
    netlist = Netlist(module)
    entries, totals = find_groups(module, netlist)
    if not any(entry["kind"] == "gate" for entry in entries):
        fail("the elaborated design has no clock gate")
    if not any(entry["kind"] == "group" for entry in entries):
        fail("the elaborated design has no register with a load enable")
    for number, entry in enumerate(entries):
        entry["number"] = number
        entry.pop("bits")
    with open(os.path.join(out_dir, "groups.json"), "w") as handle:
        json.dump({"design": design_file, "entries": entries, "totals": totals}, handle, indent=1)
    enables.counting_copy(top, elaborated, entries, out_dir)
    print(f"GROUPS {sum(e['kind'] == 'gate' for e in entries)} gates and "
          f"{sum(e['kind'] == 'group' for e in entries)} enable groups in {design_file}")


# ====================================================================
# Counts and tables
# ====================================================================
UNIT_ORDER = list(dict.fromkeys([unit for _, unit in UNITS] + ["Top"]))


def table(rows, headings):
    widths = [max(len(heading), *(len(row[column]) for row in rows)) for column, heading in enumerate(headings)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(heading.ljust(width) for heading, width in zip(headings, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def collect(out_dir, counts_path, minimum):
    data = json.load(open(os.path.join(out_dir, "groups.json")))
    entries = data["entries"]
    if not os.path.exists(counts_path):
        fail(f"can't read {counts_path}")
    counts = {}
    for line in open(counts_path):
        fields = line.split()
        if len(fields) != 3 or not all(field.isdigit() for field in fields):
            fail(f"unparsed line in {counts_path}: {line.rstrip()}")
        counts[int(fields[0])] = (int(fields[1]), int(fields[2]))
    if len(counts) != len(entries):
        fail(f"{counts_path} holds {len(counts)} of {len(entries)} counts")
    for entry in entries:
        edges, loads = counts[entry["number"]]
        if edges == 0:
            fail(f"no clock edge counted for {entry['name']}")
        entry["edges"], entry["loads"] = edges, loads
        entry["rate"] = loads / edges

    order = lambda entry: (UNIT_ORDER.index(entry["unit"]), entry["kind"] != "gate", -entry["flops"], entry["name"])
    entries.sort(key=order)
    with open(os.path.join(out_dir, "groups.tsv"), "w") as handle:
        handle.write(f"# generated by scripts/power/groups.py from {data['design']}\n")
        handle.write("unit\tkind\tname\tenable\tclock\tflops\tedges\tloads\trate\n")
        for entry in entries:
            clock = entry.get("clock", "gate")
            handle.write(f"{entry['unit']}\t{entry['kind']}\t{entry['name']}\t{entry['enable']}\t{clock}\t"
                         f"{entry['flops']}\t{entry['edges']}\t{entry['loads']}\t{entry['rate']:.4f}\n")

    gate_rows = [[entry["unit"], entry["name"], entry["enable"], str(entry["flops"]), f"{entry['rate']:.3f}"]
                 for entry in entries if entry["kind"] == "gate"]
    group_rows = [[entry["unit"], entry["name"], entry["enable"], entry["clock"], str(entry["flops"]),
                   f"{entry['rate']:.3f}"]
                  for entry in entries if entry["kind"] == "group" and entry["flops"] >= minimum]
    small = [entry for entry in entries if entry["kind"] == "group" and entry["flops"] < minimum]
    totals = data["totals"]
    total_rows = [[unit, str(totals[unit]["flops"]), str(totals[unit]["gated"]), str(totals[unit]["enabled"]),
                   str(totals[unit]["flops"] - totals[unit]["gated"] - totals[unit]["enabled"])]
                  for unit in UNIT_ORDER if unit in totals]
    with open(os.path.join(out_dir, "groups.rst"), "w") as handle:
        handle.write(f".. generated by scripts/power/groups.py from {data['design']}\n\n")
        handle.write(table(total_rows, ["Unit", "Flops", "Gated", "Enable", "Neither"]) + "\n\n")
        handle.write(table(gate_rows, ["Unit", "Gate", "Enable", "Flops", "Rate"]) + "\n\n")
        handle.write(table(group_rows, ["Unit", "Registers", "Enable", "Clock", "Flops", "Rate"]) + "\n\n")
        handle.write(f"{len(small)} enable groups of fewer than {minimum} flops hold "
                     f"{sum(entry['flops'] for entry in small)} flops.\n")
    print(f"GROUPS counted {len(entries)} gates and groups, {len(group_rows)} groups of {minimum} flops or more")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "prepare":
        prepare(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 5 and sys.argv[1] == "collect":
        collect(sys.argv[2], sys.argv[3], int(sys.argv[4]))
    else:
        fail("usage: groups.py prepare OUT_DIR DESIGN_FILE | collect OUT_DIR COUNTS_FILE MIN_FLOPS")
