#!/usr/bin/env python3
# ====================================================================
# check_frozen.py : A1 cells against A0, and spares used
# ====================================================================
import argparse
import re
import sys

SPARE = re.compile(r"^spare_(\d+)_")
TIE_NET = re.compile(r"^spare_\d+_(high|low_\d+)$")


def statements(path, section):
    """Yields the statements of one DEF section as token lists."""
    inside = False
    tokens = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                if words[:1] == [section]:
                    inside = True
                continue
            if words[:2] == ["END", section]:
                return
            for word in words:
                if word == ";":
                    if tokens:
                        yield tokens
                    tokens = []
                else:
                    tokens.append(word)
    if not inside:
        sys.exit(f"{path}: no {section} section")
    sys.exit(f"{path}: {section} section not closed")


def components(path):
    cells = {}
    for tokens in statements(path, "COMPONENTS"):
        if tokens[0] != "-":
            continue
        name, master = tokens[1], tokens[2]
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                place = (token, tokens[index + 2], tokens[index + 3], tokens[index + 5])
        cells[name] = (master, place)
    if not cells:
        sys.exit(f"{path}: no components")
    return cells


def connections(path):
    pins = {}
    for tokens in statements(path, "NETS"):
        if tokens[0] != "-":
            continue
        net = tokens[1]
        index = 2
        while index + 3 < len(tokens) and tokens[index] == "(":
            pins[(tokens[index + 1], tokens[index + 2])] = net
            index += 4
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--max-spares", type=int, default=None)
    args = parser.parse_args()

    before = components(args.before)
    after = components(args.after)
    faults = []
    for name in sorted(before.keys() - after.keys()):
        faults.append(f"removed {name} {before[name][0]}")
    for name in sorted(after.keys() - before.keys()):
        faults.append(f"added {name} {after[name][0]}")
    for name in sorted(before.keys() & after.keys()):
        (old_master, old_place), (new_master, new_place) = before[name], after[name]
        if old_master != new_master:
            faults.append(f"resized {name} {old_master} -> {new_master}")
        if old_place != new_place:
            faults.append(f"moved {name} {old_place} -> {new_place}")

    old_pins = connections(args.before)
    new_pins = connections(args.after)
    used = {}
    for key in old_pins.keys() | new_pins.keys():
        inst, pin = key
        if not SPARE.match(inst) or old_pins.get(key) == new_pins.get(key):
            continue
        old_net = old_pins.get(key)
        if old_net is not None and not TIE_NET.match(old_net):
            faults.append(f"spare {inst} pin {pin} left {old_net}")
        used.setdefault(inst, []).append(pin)

    print(f"cells: {len(before)} before, {len(after)} after, {len(faults)} faults")
    for fault in faults[:50]:
        print(f"  {fault}")
    print(f"spares used: {len(used)}")
    for inst in sorted(used):
        master, place = after.get(inst, ("?", None))
        where = f"{int(place[1]) / 1000:.2f} {int(place[2]) / 1000:.2f}" if place else "?"
        print(f"  {inst:32s} {master:18s} {where}  pins {' '.join(sorted(used[inst]))}")

    if args.max_spares is not None and len(used) > args.max_spares:
        faults.append(f"{len(used)} spares used, limit {args.max_spares}")
        print(f"  more spares than the limit of {args.max_spares}")
    if faults:
        print("FROZEN FAIL")
        return 1
    print("FROZEN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
