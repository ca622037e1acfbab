#!/usr/bin/env python3
# ====================================================================
# path_classes.py : failing endpoints sorted by the C0 path classes
# ====================================================================
# Reads tables written by timing_ends.tcl and sorts each endpoint into
# the path classes of the C0 plan (specification section 16), with the
# count, worst and total slack of each. A line that fits no class is
# counted as "other" and listed, so that no endpoint drops out.
#
#   path_classes.py TITLE SETUP.tsv [HOLD.tsv] > CLASSES.rst

import re
import sys

CLASSES = [
    ("age", "Age term into the scores (edge 4 to 5)"),
    ("read", "Macro output to its capture flop"),
    ("compare", "Compare stages (edges 6 and 7)"),
    ("address", "Next state to the macros' addresses (edge 8 = 0)"),
    ("pathq", "Path queue and path_ready"),
    ("ingest", "Ingest"),
    ("enable", "Clock gate enables"),
    ("ports", "trk_* and path_* ports"),
    ("other", "Other"),
]

MACRO_PIN = re.compile(r"u_macro/A_[A-Z]+")


def path_class(end, start):
    if start == "path_ready" or end.startswith("u_pathq.") or start.startswith("u_pathq."):
        return "pathq"
    if re.search(r"/A_DOUT\[", start):
        return "read"
    if end.startswith("u_ingest.") or start.startswith("u_ingest."):
        return "ingest"
    if re.match(r"(trk|path)_", start) or re.match(r"(trk|path)_", end):
        return "ports"
    if re.search(r"/(GATE|E)$", end) and ("gate" in end or "clock" in end):
        return "enable"
    if ".partials[" in end and start.startswith("u_age."):
        return "age"
    if re.search(r"\.(best_key|best_word0|best_high|best_[a-z0-9_]*)", end):
        return "compare"
    if MACRO_PIN.search(end) or end.startswith("u_planner.") or end.startswith("u_frame."):
        return "address"
    return "other"


def read(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"path_classes.py: {path}:{number}: unparsed line")
            check, slack, end, start, levels, arrival = fields
            rows.append((check, float(slack), end, start, int(levels)))
    return rows


LISTED = float(__import__("os").environ.get("TIMING_SLACK_MAX", "0.0"))


def main():
    title, setup_path = sys.argv[1:3]
    hold_path = sys.argv[3] if len(sys.argv) > 3 else None
    setup = [row for row in read(setup_path) if row[1] < 0.0]
    print(title)
    print("=" * len(title))
    print()
    every = read(setup_path)
    if not every:
        sys.exit(f"path_classes.py: {setup_path} lists no endpoint")
    print(f"Setup: {len(setup)} failing endpoints, worst "
          f"{min(row[1] for row in every):+.3f} ns, total "
          f"{sum(row[1] for row in setup):+.3f} ns.")
    print()
    # Count and total are of the failing endpoints; the worst slack and
    # its endpoint are of every listed endpoint of the class, so that a
    # class that passes shows its margin.
    groups = {key: [] for key, _ in CLASSES}
    listed = {key: [] for key, _ in CLASSES}
    for row in read(setup_path):
        key = path_class(row[2], row[3])
        listed[key].append(row)
        if row[1] < 0.0:
            groups[key].append(row)
    width = max(len(label) for _, label in CLASSES)
    print(f"{'=' * width}  =======  ========  ========  {'=' * 60}")
    print(f"{'Path class':{width}}  Failing  Worst ns  Total ns  Worst endpoint (startpoint, levels)")
    print(f"{'=' * width}  =======  ========  ========  {'=' * 60}")
    for key, label in CLASSES:
        rows = groups[key]
        total = f"{sum(r[1] for r in rows):+8.3f}" if rows else f"{'-':>8}"
        if not listed[key]:
            print(f"{label:{width}}  {0:7d}  {'-':>8}  {total}  -")
            continue
        worst = min(listed[key], key=lambda row: row[1])
        print(f"{label:{width}}  {len(rows):7d}  {worst[1]:+8.3f}  {total}  "
              f"{worst[2]} ({worst[3]}, {worst[4]})")
    print(f"{'=' * width}  =======  ========  ========  {'=' * 60}")
    print()
    if groups["other"]:
        print("Failing endpoints of no class:")
        print()
        for row in groups["other"]:
            print(f"- {row[1]:+.3f} ns {row[2]} from {row[3]}")
        print()
    # Each macro's worst read (output pin to capture flop) and worst input
    # (address, enables and data), the two sides of its clock advance
    macros = {}
    for check, slack, end, start, levels in read(setup_path):
        read_pin = re.match(r"(.*)/A_DOUT\[", start)
        input_pin = re.match(r"(.*)/A_([A-Z]+)", end)
        if read_pin:
            side, name = 0, read_pin.group(1)
        elif input_pin:
            side, name = 1, input_pin.group(1)
        else:
            continue
        entry = macros.setdefault(name, [None, None])
        if entry[side] is None or slack < entry[side][0]:
            entry[side] = (slack, end if side else start)
    if macros:
        print(f"Macros: worst read and worst input slack, ns (endpoints within {LISTED} ns listed).")
        print()
        width = max(len(name) for name in macros)
        print(f"{'=' * width}  ========  ==========")
        print(f"{'Macro':{width}}  Read      Input")
        print(f"{'=' * width}  ========  ==========")
        for name in sorted(macros):
            cells = [f"{entry[0]:+.3f}" if entry else "-" for entry in macros[name]]
            print(f"{name:{width}}  {cells[0]:8}  {cells[1]}")
        print(f"{'=' * width}  ========  ==========")
        print()
    if hold_path:
        hold = read(hold_path)
        failing = [row for row in hold if row[1] < 0.0]
        worst = min(hold, key=lambda row: row[1]) if hold else None
        print(f"Hold at the fast corner: {len(failing)} failing endpoints"
              + (f", worst {worst[1]:+.3f} ns at {worst[2]} from {worst[3]}." if worst else ", none listed."))
        print()


main()
