#!/usr/bin/env python3
# ====================================================================
# breakdown.py : power tables by class, unit and clock level
# ====================================================================
"""Workload power of the routed block by class, unit and clock level.

Every instance must fall in exactly one class and one unit, and the
classes must add up to the sign-off's total within 0.1%.
"""

import argparse
import collections
import hashlib
import json
import os
import re
import sys

TOLERANCE = 0.001


class BreakdownError(Exception):
    pass


def read_tsv(path, header_start):
    if not os.path.exists(path):
        raise BreakdownError(f"can't read {path}")
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if not line.startswith("#")]
    if not lines or not lines[0].startswith(header_start):
        raise BreakdownError(f"{path} does not start with its header")
    header = lines[0].split("\t")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise BreakdownError(f"{path}:{number}: unparsed line: {line[:120]}")
        rows.append(dict(zip(header, fields)))
    return rows


# ====================================================================
# Classes
# ====================================================================
# Cell families by master name. A master outside this table stops the
# breakdown, so that a new kind of cell is looked at before it is summed.
FAMILIES = [
    ("sram", r"RM_IHPSG13_1P_\w+"),
    ("flop", r"sg13g2_s?df\w+_\d+"),
    ("clock_gate", r"sg13g2_s?lgcp_\d+"),
    ("buffer", r"sg13g2_(buf|dlygate4sd[123])_\d+"),
    ("inverter", r"sg13g2_inv_\d+"),
    ("logic", r"sg13g2_(nand|nor|and|or|xor|xnor)\d+b?_\d+|sg13g2_a\d+oi_\d+|sg13g2_a\d+o_\d+"
              r"|sg13g2_o\d+ai_\d+|sg13g2_nand\d+b_\d+|sg13g2_mux[24]_\d+|sg13g2_tie(hi|lo)"),
    ("physical", r"sg13g2_(fill_\d+|decap_\d+|antennanp)"),
]
FAMILY_PATTERNS = [(family, re.compile(pattern + r"$")) for family, pattern in FAMILIES]

CLASSES = [
    ("sram", "SRAM macros"),
    ("flop_clock", "Flops, clock pins"),
    ("flop_data", "Flops, data side"),
    ("clock_tree", "Clock tree cells"),
    ("clock_gate", "Clock gates"),
    ("data_buffer", "Data buffers and delay cells"),
    ("logic", "Logic, inverters and ties"),
    ("physical", "Fill, decap and antenna cells"),
]

# Clock network cells by the names that flow/clock_tree.tcl and the tree
# builder give them
CLOCK_LEVELS = [
    ("trunk", "Trunk: root, hub, branches", r"clock_(root|hub|branch_(north|south))\d*"),
    ("row", "Row, east row and gate row buffers", r"clock_(east_row|gate_row|row)_\d+"),
    ("tap", "Register, spare, gate and APB taps", r"clock_(tap|tap_spare|gates)_(channel|east)_[\d_]+|clock_apb\d*"),
    ("sram", "SRAM clock drivers", r"clock_sram_(\d+|east|age|queue)\d*"),
    ("gate_buffer", "Gate buffers", r"clock_gated\d*"),
    ("balance", "Balance chains", r"clock_delay\d*"),
    ("own_buffer", "Script's trees, buffers and trims", r"ctree_(mid|spare|trim)_\d+"),
    ("own_upper", "Script's trees, upper inverters", r"ctree_upper_\d+"),
    ("own_leaf", "Script's trees, leaf inverters", r"ctree_leaf_\d+"),
    ("tree_inner", "Tree builder, upper levels", r"clkbuf_(?!leaf_)\w+"),
    ("tree_leaf", "Tree builder, leaf buffers", r"clkbuf_leaf_\d+_\w+"),
    ("gate", "Clock gates", None),
    ("spare_gate", "Spare clock gates", None),
]
LEVEL_PATTERNS = [(level, re.compile(pattern + r"$")) for level, _, pattern in CLOCK_LEVELS if pattern]

# Levels that a layout may lack, which are left out of its table then
OPTIONAL_LEVELS = {"spare_gate", "own_buffer", "own_upper", "own_leaf"}
SPARE_NAME = re.compile(r"spare_\d+_")


def family_of(cell):
    for family, pattern in FAMILY_PATTERNS:
        if pattern.match(cell):
            return family
    return None


def classify(rows):
    for row in rows:
        family = family_of(row["cell"])
        if family is None:
            raise BreakdownError(f"{row['instance']}: cell {row['cell']} can't be classified")
        in_network = row["clock"] != "-" and row["sink_pin"] == "-"
        row["family"] = family
        row["clock_level"] = "-"
        if family == "clock_gate":
            if not in_network:
                raise BreakdownError(f"{row['instance']}: clock gate outside the clock network")
            row["class"] = "clock_gate"
            row["clock_level"] = "spare_gate" if SPARE_NAME.match(row["instance"]) else "gate"
        elif in_network:
            if family not in ("buffer", "inverter"):
                raise BreakdownError(f"{row['instance']}: {row['cell']} in the clock network can't be classified")
            row["class"] = "clock_tree"
            for level, pattern in LEVEL_PATTERNS:
                if pattern.match(row["instance"]):
                    row["clock_level"] = level
                    break
            else:
                raise BreakdownError(f"{row['instance']}: clock cell whose level can't be classified")
        elif family == "sram":
            row["class"] = "sram"
        elif family == "flop":
            if row["clock_pin_internal_w"] == "-":
                raise BreakdownError(f"{row['instance']}: flop without a clock pin analysis")
            row["class"] = "flop"
        elif family == "buffer":
            row["class"] = "data_buffer"
        elif family in ("inverter", "logic"):
            row["class"] = "logic"
        else:
            row["class"] = "physical"
        for key in ("internal_w", "switching_w", "leakage_w", "total_w", "area_um2"):
            row[key] = float(row[key])


def power_parts(row):
    """[(class, internal, switching, leakage)] of one instance; a flop gives two."""
    if row["class"] != "flop":
        return [(row["class"], row["internal_w"], row["switching_w"], row["leakage_w"])]
    clock_pin = float(row["clock_pin_internal_w"])
    return [("flop_clock", clock_pin, 0.0, 0.0),
            ("flop_data", row["internal_w"] - clock_pin, row["switching_w"], row["leakage_w"])]


# ====================================================================
# Units
# ====================================================================
UNIT_NAMES = [
    ("slice0", "Slice 0"), ("slice1", "Slice 1"), ("slice2", "Slice 2"), ("slice3", "Slice 3"),
    ("planner", "Planner"), ("age", "Age grid"), ("ingest", "Ingest"), ("pathq", "Path queue"),
    ("regs", "Registers"), ("bridge", "APB bridge"), ("frame", "Frame sequencer"),
    ("resets", "Reset synchronizers"), ("spares", "Spare cells"),
    ("clock_shared", "Clock tree, shared"), ("physical", "Fill, decap and antenna cells"),
]
PREFIXES = [
    (re.compile(r"g_slice\[(\d)\]\.u_slice\."), None),
    (re.compile(r"u_planner\."), "planner"), (re.compile(r"u_age\."), "age"),
    (re.compile(r"u_ingest\."), "ingest"), (re.compile(r"u_pathq\."), "pathq"),
    (re.compile(r"u_regs\."), "regs"), (re.compile(r"u_bridge\."), "bridge"),
    (re.compile(r"u_frame\."), "frame"), (re.compile(r"u_(core|apb)_reset\."), "resets"),
    (re.compile(r"spare_\d+_"), "spares"),
]


def unit_by_name(name):
    for pattern, unit in PREFIXES:
        match = pattern.match(name)
        if match:
            return unit if unit else f"slice{match.group(1)}"
    return None


def attribute_units(rows, pins_path):
    """Give every instance one unit: by its name, else by the clock sinks
    below it, else by the nearest named cells on its nets."""
    by_name = {row["instance"]: row for row in rows}
    for row in rows:
        row["unit"] = unit_by_name(row["instance"])
        row["unit_rule"] = "name" if row["unit"] else "-"
        if row["unit"] is None and row["class"] == "physical":
            row["unit"], row["unit_rule"] = "physical", "physical"

    # Clock cells take the unit of every sink below them when all sinks
    # share one, and are shared otherwise.
    children = collections.defaultdict(list)
    for row in rows:
        if row["driver"] != "-":
            children[row["driver"]].append(row["instance"])
    sink_units = {}

    def units_below(name):
        if name in sink_units:
            return sink_units[name]
        found = set()
        stack = [name]
        while stack:
            current = stack.pop()
            for child in children.get(current, []):
                child_row = by_name[child]
                if child_row["sink_pin"] != "-":
                    found.add(child_row["unit"])
                else:
                    stack.append(child)
        sink_units[name] = found
        return found

    for row in rows:
        if row["clock"] != "-" and row["sink_pin"] == "-" and row["unit"] is None:
            below = units_below(row["instance"])
            if None in below:
                raise BreakdownError(f"{row['instance']}: a clock sink below it has no unit")
            if len(below) == 1:
                row["unit"], row["unit_rule"] = below.pop(), "clock sinks"
            else:
                row["unit"], row["unit_rule"] = "clock_shared", "clock sinks"

    # Data cells: nearest named loads first, then nearest named drivers
    drivers = collections.defaultdict(set)
    loads = collections.defaultdict(set)
    for pin in read_tsv(pins_path, "net"):
        if pin["direction"] == "output":
            drivers[pin["net"]].add(pin["instance"])
        elif pin["direction"] == "input":
            loads[pin["net"]].add(pin["instance"])
    fanout = collections.defaultdict(set)
    fanin = collections.defaultdict(set)
    for net, sources in drivers.items():
        for source in sources:
            for load in loads.get(net, ()):
                if load != source:
                    fanout[source].add(load)
                    fanin[load].add(source)

    for rule, backward in (("nearest loads", fanin), ("nearest drivers", fanout)):
        frontier = {row["instance"] for row in rows if row["unit"] and row["unit"] not in ("physical", "clock_shared")}
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for named in frontier:
                for neighbour in backward.get(named, ()):
                    if neighbour in by_name and by_name[neighbour]["unit"] is None:
                        votes[neighbour][by_name[named]["unit"]] += 1
            frontier = set()
            for name, counter in votes.items():
                best = max(counter.items(), key=lambda item: (item[1], item[0]))[0]
                by_name[name]["unit"], by_name[name]["unit_rule"] = best, rule
                frontier.add(name)

    left = [row["instance"] for row in rows if row["unit"] is None]
    if left:
        raise BreakdownError(f"{len(left)} instances can't be given a unit, first {left[0]}")


# ====================================================================
# Enables of the ungated flops
# ====================================================================
FLOP_NAME = re.compile(r"(?P<base>.+?)(?P<index>(\[\d+\])*)\$_(?P<kind>\w+?)_$")


def enable_table(rows, enables_path):
    counts = collections.defaultdict(list)
    for entry in read_tsv(enables_path, "register"):
        counts[entry["register"]].append(entry)
    flops = [row for row in rows if row["class"] == "flop"]
    dimensions = collections.defaultdict(lambda: [0, 0])
    parsed = {}
    for row in flops:
        match = FLOP_NAME.match(row["instance"])
        if not match:
            continue
        indices = [int(value) for value in re.findall(r"\d+", match.group("index"))]
        parsed[row["instance"]] = (match.group("base"), indices, match.group("kind"))
        if len(indices) == 2:
            sizes = dimensions[match.group("base")]
            sizes[0] = max(sizes[0], indices[0] + 1)
            sizes[1] = max(sizes[1], indices[1] + 1)
    for row in flops:
        row["enable_kind"] = "spare" if row["unit"] == "spares" else "none"
        row["enable_share"] = None
        if row["instance"] not in parsed:
            if row["unit"] != "spares":
                raise BreakdownError(f"{row['instance']}: flop name can't be read as a register")
            continue
        base, indices, kind = parsed[row["instance"]]
        if not kind.startswith("DFFE"):
            continue
        row["enable_kind"] = "enable"
        # An array element of a one-dimensional unpacked array lies with
        # its first element in the highest bits of the elaborated vector.
        entries = counts.get(base, [])
        if len(indices) == 2:
            elements, width = dimensions[base]
            bit = (elements - 1 - indices[0]) * width + indices[1]
        else:
            bit = indices[0] if indices else 0
        found = [entry for entry in entries if int(entry["index"]) == bit]
        if len(indices) == 2 and found and int(found[0]["width"]) != elements * width:
            found = []
        if not found:
            row["enable_kind"] = "enable_unmatched"
            continue
        edges, loaded = int(found[0]["edges"]), int(found[0]["loads"])
        if edges == 0:
            raise BreakdownError(f"{row['instance']}: its enable's clock never ran")
        row["enable_share"] = loaded / edges
        row["enable_clock"] = found[0]["clock"]
        row["enable_number"] = found[0]["enable"]


# ====================================================================
# Open rates of the clock gates
# ====================================================================
def gate_rates(rows, gates_path):
    """Share of its clock's edges that each gate passes, from the
    transitions of its clock and gated clock pins."""
    entries = {entry["instance"]: entry for entry in read_tsv(gates_path, "instance")}
    gates = [row for row in rows if row["class"] == "clock_gate"]
    for row in gates:
        entry = entries.pop(row["instance"], None)
        if entry is None:
            raise BreakdownError(f"{row['instance']}: clock gate without pin activity")
        clock, gated = float(entry["clock_hz"]), float(entry["gated_hz"])
        if clock <= 0:
            raise BreakdownError(f"{row['instance']}: the clock of the gate never toggles")
        row["open_rate"] = gated / clock
    if entries:
        raise BreakdownError(f"{len(entries)} gates of {gates_path} are not clock gates of the table")


# ====================================================================
# Tables
# ====================================================================
def milliwatts(value):
    return f"{value * 1e3:.3f}"


def write_table(handle, title, header, lines, widths):
    handle.write(f"{title}\n")
    rule = "  ".join("=" * width for width in widths)
    handle.write(rule + "\n")
    handle.write("  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip() + "\n")
    handle.write(rule + "\n")
    for line in lines:
        handle.write("  ".join(f"{str(cell):<{width}}" for cell, width in zip(line, widths)).rstrip() + "\n")
    handle.write(rule + "\n\n")


def clock_pins(rows):
    return sum(float(row["clock_pin_internal_w"]) for row in rows)


def class_sums(rows):
    sums = {name: [0, 0.0, 0.0, 0.0, 0.0] for name, _ in CLASSES}
    for row in rows:
        for part, internal, switching, leakage in power_parts(row):
            entry = sums[part]
            if part != "flop_clock":
                entry[0] += 1
                entry[1] += row["area_um2"]
            entry[2] += internal
            entry[3] += switching
            entry[4] += leakage
    return sums


def report(rows, signoff, out_dir):
    summary = []
    total = sum(row["total_w"] for row in rows)
    sums = class_sums(rows)
    class_total = sum(entry[2] + entry[3] + entry[4] for entry in sums.values())
    signoff_total = signoff["power_mw"] * 1e-3
    deviation = abs(class_total - signoff_total) / signoff_total
    lines = []
    for name, label in CLASSES:
        count, area, internal, switching, leakage = sums[name]
        dynamic = internal + switching
        lines.append([label, count if name != "flop_clock" else ".", f"{area:,.0f}" if name != "flop_clock" else ".",
                      milliwatts(internal), milliwatts(switching), milliwatts(dynamic), milliwatts(leakage),
                      milliwatts(dynamic + leakage), f"{(dynamic + leakage) / class_total * 100:.1f}"])
        figures = {"internal_w": internal, "switching_w": switching, "leakage_w": leakage,
                   "total_w": dynamic + leakage}
        if name != "flop_clock":
            figures.update(cells=count, area_um2=area)
        summary += [("class", name, label, figure, value) for figure, value in figures.items()]
    leakage_total = sum(entry[4] for entry in sums.values())
    summary += [("total", "classes", "Class sum", "total_w", class_total),
                ("total", "signoff", "Sign-off total", "total_w", signoff["power_mw"] * 1e-3),
                ("total", "signoff_clock", "Sign-off clock group", "total_w", signoff["clock_power_mw"] * 1e-3)]
    lines.append(["Total", len(rows), f"{sum(row['area_um2'] for row in rows):,.0f}",
                  milliwatts(sum(entry[2] for entry in sums.values())),
                  milliwatts(sum(entry[3] for entry in sums.values())),
                  milliwatts(class_total - leakage_total), milliwatts(leakage_total),
                  milliwatts(class_total), "100.0"])

    with open(os.path.join(out_dir, "breakdown.txt"), "w") as handle:
        handle.write("# generated by scripts/power/breakdown.py\n\n")
        handle.write(f"Sign-off total {signoff['power_mw']:.3f} mW, instance sum {total * 1e3:.3f} mW, "
                     f"class sum {class_total * 1e3:.3f} mW, deviation {deviation * 100:.4f}%\n\n")
        write_table(handle, "Power by class (mW)",
                    ["Class", "Cells", "Area um2", "Internal", "Switching", "Dynamic", "Leakage", "Total", "%"],
                    lines, [30, 6, 9, 8, 9, 8, 7, 7, 5])

        # Units
        unit_sums = collections.defaultdict(lambda: collections.defaultdict(float))
        for row in rows:
            entry = unit_sums[row["unit"]]
            entry["cells"] += 1
            entry["area"] += row["area_um2"]
            entry["total"] += row["total_w"]
            for part, internal, switching, leakage in power_parts(row):
                entry[part] += internal + switching + leakage
        lines = []
        for unit, label in UNIT_NAMES:
            entry = unit_sums.get(unit)
            if not entry:
                continue
            clock = entry["clock_tree"] + entry["clock_gate"] + entry["flop_clock"]
            lines.append([label, int(entry["cells"]), f"{entry['area']:,.0f}", milliwatts(entry["sram"]),
                          milliwatts(entry["flop_clock"]), milliwatts(entry["flop_data"]),
                          milliwatts(entry["clock_tree"] + entry["clock_gate"]),
                          milliwatts(entry["data_buffer"]), milliwatts(entry["logic"] + entry["physical"]),
                          milliwatts(entry["total"]), milliwatts(clock)])
            figures = {"cells": int(entry["cells"]), "area_um2": entry["area"], "total_w": entry["total"],
                       "clock_w": clock}
            figures.update({f"{part}_w": entry[part] for part, _ in CLASSES})
            summary += [("unit", unit, label, figure, value) for figure, value in figures.items()]
        unknown = set(unit_sums) - {unit for unit, _ in UNIT_NAMES}
        if unknown:
            raise BreakdownError(f"units without a row: {sorted(unknown)}")
        write_table(handle, "Power by unit (mW)",
                    ["Unit", "Cells", "Area um2", "SRAM", "Flop clk", "Flop data", "Clk cells",
                     "Buffers", "Logic", "Total", "Clock all"],
                    lines, [29, 6, 9, 6, 8, 9, 9, 7, 6, 6, 9])
        rules = collections.Counter((row["unit_rule"], row["class"]) for row in rows if row["unit_rule"] != "name")
        lines = [[rule, name, count] for (rule, name), count in sorted(rules.items())]
        write_table(handle, "Instances given a unit other than by name",
                    ["Rule", "Class", "Cells"], lines, [16, 12, 6])

        # Clock levels
        level_sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, collections.Counter()])
        for row in rows:
            if row["clock_level"] == "-":
                continue
            entry = level_sums[row["clock_level"]]
            entry[0] += 1
            entry[1] += row["area_um2"]
            entry[2] += row["internal_w"]
            entry[3] += row["switching_w"]
            entry[4] += row["total_w"]
            entry[5][row["cell"]] += 1
        lines = []
        for level, label, _ in CLOCK_LEVELS:
            if level in OPTIONAL_LEVELS and level not in level_sums:
                continue
            count, area, internal, switching, level_total, cells = level_sums.get(level, [0, 0, 0, 0, 0, {}])
            lines.append([label, count, f"{area:,.0f}", milliwatts(internal), milliwatts(switching),
                          milliwatts(level_total)])
            figures = {"cells": count, "area_um2": area, "internal_w": internal, "switching_w": switching,
                       "total_w": level_total}
            summary += [("level", level, label, figure, value) for figure, value in figures.items()]
        network = [row for row in rows if row["clock_level"] != "-"]
        lines.append(["Clock network", len(network), f"{sum(row['area_um2'] for row in network):,.0f}",
                      milliwatts(sum(row["internal_w"] for row in network)),
                      milliwatts(sum(row["switching_w"] for row in network)),
                      milliwatts(sum(row["total_w"] for row in network))])
        flops = [row for row in rows if row["class"] == "flop"]
        summary += [("level", "network", "Clock network", "cells", len(network)),
                    ("level", "network", "Clock network", "area_um2", sum(row["area_um2"] for row in network)),
                    ("level", "network", "Clock network", "total_w", sum(row["total_w"] for row in network)),
                    ("level", "flop_pins", "Flop clock pins", "cells", len(flops)),
                    ("level", "flop_pins", "Flop clock pins", "total_w", clock_pins(flops))]
        lines.append(["Flop clock pins", len(flops), ".",
                      milliwatts(sum(float(row["clock_pin_internal_w"]) for row in flops)), ".",
                      milliwatts(sum(float(row["clock_pin_internal_w"]) for row in flops))])
        write_table(handle, "Clock network by level (mW)",
                    ["Level", "Cells", "Area um2", "Internal", "Switching", "Total"],
                    lines, [36, 6, 9, 8, 9, 7])

        # Reconciliation with the sign-off's groups
        group = signoff["clock_group"]
        in_group = collections.Counter()
        group_power = collections.defaultdict(float)
        for row in rows:
            if row["instance"] in group:
                in_group[row["class"]] += 1
                group_power[row["class"]] += row["total_w"]
        missing = group - {row["instance"] for row in rows}
        if missing:
            raise BreakdownError(f"{len(missing)} cells of the sign-off's clock group are not in the layout")
        lines = [[name, in_group[name], milliwatts(group_power[name])] for name in sorted(in_group)]
        lines.append(["sign-off clock_power_mw", sum(in_group.values()), f"{signoff['clock_power_mw']:.3f}"])
        write_table(handle, "Sign-off clock group by class", ["Class", "Cells", "mW"], lines, [24, 6, 7])

        # Gating and enables
        lines = []
        enable_rows = []
        for unit, label in UNIT_NAMES:
            unit_flops = [row for row in flops if row["unit"] == unit]
            if not unit_flops:
                continue
            gated = [row for row in unit_flops if row["gate"] != "-"]
            ungated = [row for row in unit_flops if row["gate"] == "-"]
            enabled = [row for row in ungated if row["enable_kind"] == "enable"]
            unmatched = [row for row in ungated if row["enable_kind"] == "enable_unmatched"]
            shares = [row["enable_share"] for row in enabled]
            mean = f"{sum(shares) / len(shares):.3f}" if shares else "."
            lines.append([label, len(unit_flops), len(gated), f"{len(gated) / len(unit_flops) * 100:.1f}",
                          len(ungated), len(enabled) + len(unmatched),
                          f"{(len(enabled) + len(unmatched)) / len(ungated) * 100:.1f}" if ungated else ".",
                          mean, len(unmatched), milliwatts(clock_pins(gated)), milliwatts(clock_pins(ungated))])
            figures = {"flops": len(unit_flops), "gated": len(gated), "ungated": len(ungated),
                       "enable": len(enabled) + len(unmatched), "pins_gated_w": clock_pins(gated),
                       "pins_ungated_w": clock_pins(ungated)}
            if shares:
                figures["loads"] = sum(shares) / len(shares)
            summary += [("gating", unit, label, figure, value) for figure, value in figures.items()]
            groups = collections.defaultdict(list)
            for row in enabled:
                base = FLOP_NAME.match(row["instance"]).group("base")
                groups[(base, row["enable_number"])].append(row)
            for (base, number), members in sorted(groups.items()):
                enable_rows.append([label, base, len(members), members[0]["enable_clock"],
                                    f"{members[0]['enable_share']:.4f}"])
        gated_all = sum(1 for row in flops if row["gate"] != "-")
        ungated_all = [row for row in flops if row["gate"] == "-"]
        enabled_all = [row for row in ungated_all if row["enable_kind"].startswith("enable")]
        shares = [row["enable_share"] for row in ungated_all if row["enable_share"] is not None]
        lines.append(["Total", len(flops), gated_all, f"{gated_all / len(flops) * 100:.1f}", len(ungated_all),
                      len(enabled_all), f"{len(enabled_all) / len(ungated_all) * 100:.1f}",
                      f"{sum(shares) / len(shares):.3f}" if shares else ".",
                      sum(1 for row in ungated_all if row["enable_kind"] == "enable_unmatched"),
                      milliwatts(clock_pins([row for row in flops if row["gate"] != "-"])),
                      milliwatts(clock_pins(ungated_all))])
        write_table(handle, "Clock gating and load enables of the flops (clock pins in mW)",
                    ["Unit", "Flops", "Gated", "Gated %", "Ungated", "Enable", "Enable %", "Loads", "Unmatched",
                     "Pins gated", "Pins ungated"],
                    lines, [29, 5, 5, 7, 7, 6, 8, 5, 9, 10, 12])
        write_table(handle, "Load enables of the ungated registers",
                    ["Unit", "Register", "Bits", "Clock", "Loads"], enable_rows, [29, 36, 4, 8, 6])
        summary += gate_tables(handle, rows)

    with open(os.path.join(out_dir, "summary.tsv"), "w") as handle:
        handle.write("# generated by scripts/power/breakdown.py\n")
        handle.write("table\tkey\tlabel\tfigure\tvalue\n")
        for table, key, label, figure, value in summary:
            handle.write(f"{table}\t{key}\t{label}\t{figure}\t{value!r}\n")
    return deviation


def gate_tables(handle, rows):
    """Clock gates by unit and by name, with the share of the edges that
    they pass and the power of what they drive"""
    by_name = {row["instance"]: row for row in rows}
    gates = [row for row in rows if row["class"] == "clock_gate"]
    below = collections.defaultdict(lambda: {"flops": 0, "pins": 0.0, "tree": 0.0})
    for row in rows:
        if row["gate"] == "-":
            continue
        if row["gate"] not in by_name:
            raise BreakdownError(f"{row['instance']}: its gate {row['gate']} is not in the table")
        entry = below[row["gate"]]
        if row["class"] == "flop":
            entry["flops"] += 1
            entry["pins"] += float(row["clock_pin_internal_w"])
        elif row["class"] == "clock_tree":
            entry["tree"] += row["total_w"]

    summary = []
    lines = []
    for unit, label in UNIT_NAMES:
        unit_gates = [row for row in gates if row["unit"] == unit]
        if not unit_gates:
            continue
        flops = sum(below[row["instance"]]["flops"] for row in unit_gates)
        rate = sum(row["open_rate"] * below[row["instance"]]["flops"] for row in unit_gates) / flops if flops else 0.0
        figures = {"gates": len(unit_gates), "flops": flops, "open_rate": rate,
                   "gate_w": sum(row["total_w"] for row in unit_gates),
                   "tree_w": sum(below[row["instance"]]["tree"] for row in unit_gates),
                   "pins_w": sum(below[row["instance"]]["pins"] for row in unit_gates)}
        summary += [("gates", unit, label, figure, value) for figure, value in figures.items()]
        lines.append([label, len(unit_gates), flops, f"{rate:.3f}", milliwatts(figures["gate_w"]),
                      milliwatts(figures["tree_w"]), milliwatts(figures["pins_w"])])
    flops = sum(below[row["instance"]]["flops"] for row in gates)
    rate = sum(row["open_rate"] * below[row["instance"]]["flops"] for row in gates) / flops if flops else 0.0
    lines.append(["Total", len(gates), flops, f"{rate:.3f}", milliwatts(sum(row["total_w"] for row in gates)),
                  milliwatts(sum(below[row["instance"]]["tree"] for row in gates)),
                  milliwatts(sum(below[row["instance"]]["pins"] for row in gates))])
    write_table(handle, "Clock gates by unit, with the flops and tree cells below them (mW)",
                ["Unit", "Gates", "Flops", "Open", "Gates mW", "Tree below", "Flop pins"],
                lines, [29, 5, 5, 5, 8, 10, 9])

    # Gates of the four slices and the spare gates share a row each.
    groups = collections.defaultdict(list)
    for row in gates:
        name = re.sub(r"^g_slice\[\d\]", "g_slice[N]", row["instance"])
        name = re.sub(r"^spare_\d+_", "spare_N_", name)
        groups[name].append(row)
    lines = []
    order = {unit: position for position, (unit, _) in enumerate(UNIT_NAMES)}
    for name, members in sorted(groups.items(), key=lambda item: (order[item[1][0]["unit"]], item[0])):
        rates = [row["open_rate"] for row in members]
        lines.append([name, len(members), sum(below[row["instance"]]["flops"] for row in members),
                      f"{min(rates):.3f}", f"{max(rates):.3f}",
                      milliwatts(sum(row["total_w"] + below[row["instance"]]["tree"]
                                     + below[row["instance"]]["pins"] for row in members))])
    write_table(handle, "Clock gates by name, open rates and power with the cells below them",
                ["Gate", "Count", "Flops", "Open min", "Open max", "mW"], lines, [49, 5, 5, 8, 8, 6])
    return summary


def read_signoff(signoff_dir):
    report_path = os.path.join(signoff_dir, "report.json")
    clocks_path = os.path.join(signoff_dir, "power", "clocks.log")
    if not os.path.exists(report_path):
        raise BreakdownError(f"can't read {report_path}")
    figures = json.load(open(report_path))["figures"]
    for key in ("power_mw", "clock_power_mw"):
        if key not in figures:
            raise BreakdownError(f"{report_path} has no figure {key}")
    if not os.path.exists(clocks_path):
        raise BreakdownError(f"can't read {clocks_path}")
    group = set()
    for line in open(clocks_path):
        if line.startswith("GROUP clock "):
            group.add(line.split(" ", 2)[2].strip())
    if not group:
        raise BreakdownError(f"{clocks_path} lists no clock group")
    return {"power_mw": figures["power_mw"], "clock_power_mw": figures["clock_power_mw"], "clock_group": group}


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_inputs(signoff_dir, layout, design_file):
    """The layout and the RTL and bench of the design file must be the
    files whose checksums the sign-off lists as its inputs."""
    report_path = os.path.join(signoff_dir, "report.json")
    if not os.path.exists(report_path):
        raise BreakdownError(f"can't read {report_path}")
    inputs = json.load(open(report_path)).get("inputs")
    if not inputs:
        raise BreakdownError(f"{report_path} lists no inputs")
    layouts = [value for name, value in inputs.items() if name.endswith(".def")]
    if checksum(layout) not in layouts:
        raise BreakdownError(f"{layout} is not the layout that {signoff_dir} measured")
    design = json.load(open(design_file))
    for path in [design_file] + design["files"] + design["bench"]["files"]:
        if inputs.get(path) != checksum(path):
            raise BreakdownError(f"{path} is not the file that {signoff_dir} ran")


def main():
    parser = argparse.ArgumentParser(description="Workload power tables of the routed block.")
    parser.add_argument("--analysis")
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--enables")
    parser.add_argument("--out")
    parser.add_argument("--check-layout", help="only check a layout and design file against the sign-off's inputs")
    parser.add_argument("--check-design", default="design.json")
    arguments = parser.parse_args()
    if arguments.check_layout:
        try:
            check_inputs(arguments.signoff, arguments.check_layout, arguments.check_design)
        except BreakdownError as error:
            print(f"POWER ERROR: {error}")
            sys.exit(1)
        print(f"POWER INPUTS: {arguments.check_layout} and {arguments.check_design} are the sign-off's")
        return
    if not (arguments.analysis and arguments.enables and arguments.out):
        parser.error("--analysis, --enables and --out are needed for the tables")
    try:
        signoff = read_signoff(arguments.signoff)
        rows = read_tsv(os.path.join(arguments.analysis, "cells.tsv"), "instance")
        classify(rows)
        attribute_units(rows, os.path.join(arguments.analysis, "pins.tsv"))
        enable_table(rows, arguments.enables)
        gate_rates(rows, os.path.join(arguments.analysis, "gates.tsv"))
        os.makedirs(arguments.out, exist_ok=True)
        deviation = report(rows, signoff, arguments.out)
        with open(os.path.join(arguments.out, "instances.tsv"), "w") as handle:
            handle.write("# generated by scripts/power/breakdown.py\n")
            handle.write("instance\tcell\tclass\tunit\tunit_rule\tclock_level\ttotal_w\tclock_pin_internal_w\n")
            for row in rows:
                handle.write("\t".join([row["instance"], row["cell"], row["class"], row["unit"], row["unit_rule"],
                                        row["clock_level"], repr(row["total_w"]), row["clock_pin_internal_w"]]) + "\n")
        if deviation > TOLERANCE:
            raise BreakdownError(f"the classes add up to {deviation * 100:.3f}% off the sign-off's total")
    except BreakdownError as error:
        print(f"POWER ERROR: {error}")
        sys.exit(1)
    print(f"POWER PASS: {len(rows)} instances in {len(CLASSES)} classes, "
          f"{deviation * 100:.4f}% from the sign-off's total")


if __name__ == "__main__":
    main()
