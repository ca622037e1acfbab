#!/usr/bin/env python3
# ====================================================================
# compare.py : two power breakdowns side by side
# ====================================================================

import argparse
import collections
import os
import sys

TOLERANCE = 0.001


class CompareError(Exception):
    pass


def read_summary(path):
    """{table: {key: {"label": label, figure: value}}}, in file order"""
    if not os.path.exists(path):
        raise CompareError(f"can't read {path}")
    tables = collections.defaultdict(dict)
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if not line.startswith("#")]
    if not lines or lines[0] != "table\tkey\tlabel\tfigure\tvalue":
        raise CompareError(f"{path} does not start with its header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5:
            raise CompareError(f"{path}:{number}: unparsed line: {line[:120]}")
        table, key, label, figure, text = fields
        try:
            value = float(text)
        except ValueError:
            raise CompareError(f"{path}:{number}: unparsed value: {text}")
        entry = tables[table].setdefault(key, {"label": label})
        entry[figure] = value
    for table in ("total", "class", "unit", "level", "gating", "gates"):
        if not tables.get(table):
            raise CompareError(f"{path} has no {table} table")
    return tables


def check(summary, path):
    """Classes and units must add up to the summary's total, and the
    levels to its clock network."""
    total = summary["total"]["signoff"]["total_w"]
    for table, rows in (("class", "classes"), ("unit", "units")):
        found = sum(entry.get("total_w", 0.0) for entry in summary[table].values())
        if abs(found - total) > TOLERANCE * total:
            raise CompareError(f"{path}: the {rows} add up to {found * 1e3:.3f} mW, not {total * 1e3:.3f} mW")
    levels = summary["level"]
    network = levels.get("network", {}).get("total_w")
    if network is None:
        raise CompareError(f"{path} has no clock network row")
    found = sum(entry["total_w"] for key, entry in levels.items() if key not in ("network", "flop_pins"))
    if abs(found - network) > TOLERANCE * network:
        raise CompareError(f"{path}: the clock levels add up to {found * 1e3:.3f} mW, not {network * 1e3:.3f} mW")


# ====================================================================
# Tables
# ====================================================================
def write_table(handle, title, header, lines, widths):
    handle.write(f"{title}\n")
    rule = "  ".join("=" * width for width in widths)
    handle.write(rule + "\n")
    handle.write("  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip() + "\n")
    handle.write(rule + "\n")
    for line in lines:
        handle.write("  ".join(f"{str(cell):<{width}}" for cell, width in zip(line, widths)).rstrip() + "\n")
    handle.write(rule + "\n\n")


def milliwatts(value):
    return "." if value is None else f"{value * 1e3:.3f}"


def change(before, after):
    difference = round(((after or 0.0) - (before or 0.0)) * 1e3, 3)
    return f"{difference:+.3f}" if difference else "0.000"


def keys_of(first, second):
    """Keys of both tables in the second's order, each key of the first
    alone placed after the key that precedes it there"""
    keys = list(second)
    previous = None
    for key in first:
        if key not in keys:
            keys.insert(keys.index(previous) + 1 if previous else 0, key)
        previous = key
    return keys


def figure(table, key, name):
    return table.get(key, {}).get(name)


def count(value):
    return "." if value is None else f"{value:,.0f}"


def side_by_side(handle, summaries, labels, table, title, heading, name, extra=()):
    first, second = summaries[0][table], summaries[1][table]
    lines = []
    for key in keys_of(first, second):
        label = (first.get(key) or second.get(key))["label"]
        before, after = figure(first, key, name), figure(second, key, name)
        line = [label]
        for extra_name, _, kind in extra:
            for side in (first, second):
                value = figure(side, key, extra_name)
                line.append(count(value) if kind == "count" else milliwatts(value))
        line += [milliwatts(before), milliwatts(after), change(before, after)]
        lines.append(line)
    header = [heading]
    widths = [36]
    for _, heading, _ in extra:
        header += [f"{heading} {labels[0]}", f"{heading} {labels[1]}"]
        widths += [max(9, len(heading) + 4)] * 2
    header += [f"{labels[0]} mW", f"{labels[1]} mW", "Change"]
    widths += [8, 8, 8]
    write_table(handle, title, header, lines, widths)
    return [(table, (first.get(key) or second.get(key))["label"], figure(first, key, name),
             figure(second, key, name)) for key in keys_of(first, second)]


def report(summaries, labels, out_dir):
    with open(os.path.join(out_dir, "compare.txt"), "w") as handle:
        handle.write("# generated by scripts/power/compare.py\n\n")
        totals = [summary["total"]["signoff"]["total_w"] for summary in summaries]
        handle.write(f"Sign-off total {labels[0]} {totals[0] * 1e3:.3f} mW, {labels[1]} {totals[1] * 1e3:.3f} mW, "
                     f"change {change(*totals)} mW ({(totals[1] / totals[0] - 1) * 100:+.1f}%)\n\n")

        rows = side_by_side(handle, summaries, labels, "class", "Power by class", "Class", "total_w",
                            [("cells", "Cells", "count"), ("area_um2", "um2", "count")])
        rows += side_by_side(handle, summaries, labels, "unit", "Power by unit, with the clock's part", "Unit",
                             "total_w", [("clock_w", "Clock", "mW")])
        rows += side_by_side(handle, summaries, labels, "level", "Clock network by level", "Level", "total_w",
                             [("cells", "Cells", "count"), ("area_um2", "um2", "count")])

        # Clock gating by unit
        first, second = summaries[0]["gating"], summaries[1]["gating"]
        gates = [summary["gates"] for summary in summaries]
        lines = []
        for key in keys_of(first, second):
            label = (first.get(key) or second.get(key))["label"]
            line = [label]
            for side in (first, second):
                flops, gated = figure(side, key, "flops"), figure(side, key, "gated")
                line.append(f"{gated / flops * 100:.1f}" if flops else ".")
            for side in gates:
                line.append(count(figure(side, key, "gates")))
            for side in gates:
                rate = figure(side, key, "open_rate")
                line.append("." if rate is None else f"{rate:.3f}")
            for side in (first, second):
                loads = figure(side, key, "loads")
                line.append("." if loads is None else f"{loads:.3f}")
            for name in ("pins_gated_w", "pins_ungated_w"):
                for side in (first, second):
                    line.append(milliwatts(figure(side, key, name)))
            lines.append(line)
        header = ["Unit"]
        widths = [22]
        for heading, width in (("Gated %", 10), ("Gates", 8), ("Open", 7), ("Loads", 8), ("Pins gated", 13),
                               ("Pins ungated", 15)):
            header += [f"{heading} {labels[0]}", f"{heading} {labels[1]}"]
            widths += [width, width]
        write_table(handle, "Clock gating by unit (open: share of edges passed by the gates, flop-weighted; "
                    "loads: mean share of edges on which an ungated enable flop loads; pins in mW)",
                    header, lines, widths)

        # Largest changes among units and clock levels
        moves = [(table, label, before, after) for table, label, before, after in rows
                 if table in ("unit", "level") and label not in ("Clock network", "Flop clock pins")]
        moves.sort(key=lambda item: -abs((item[3] or 0.0) - (item[2] or 0.0)))
        lines = [[table, label, milliwatts(before), milliwatts(after), change(before, after)]
                 for table, label, before, after in moves[:12]]
        write_table(handle, "Largest changes by unit and clock level",
                    ["Table", "Row", f"{labels[0]} mW", f"{labels[1]} mW", "Change"], lines, [5, 36, 8, 8, 8])


def main():
    parser = argparse.ArgumentParser(description="Two power breakdowns side by side.")
    parser.add_argument("--labels", nargs=2, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("summaries", nargs=2)
    arguments = parser.parse_args()
    try:
        summaries = [read_summary(path) for path in arguments.summaries]
        for summary, path in zip(summaries, arguments.summaries):
            check(summary, path)
        os.makedirs(arguments.out, exist_ok=True)
        report(summaries, arguments.labels, arguments.out)
    except CompareError as error:
        print(f"POWER ERROR: {error}")
        sys.exit(1)
    print(f"POWER PASS: {arguments.labels[0]} and {arguments.labels[1]} side by side")


if __name__ == "__main__":
    main()
