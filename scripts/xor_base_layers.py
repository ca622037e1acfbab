# ====================================================================
# xor_base_layers.py : XOR of two GDS below Metal1
# ====================================================================
"""XOR of two GDS files on every layer below Metal1."""

import argparse
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Routing stack, left out with all its datatypes
# Every other layer is compared, fill, markers and layers that the kit
# does not name included, because a metal-only change draws none of them.
ROUTING_STACK = {
    "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
    "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2",
}


def fail(message):
    print(f"XOR ERROR: {message}")
    sys.exit(2)


def kit_layers(path):
    """{(layer, datatype): name} from a KLayout layer properties file."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"can't read the layer table {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source or "/" not in source:
            continue
        number, datatype = source.split("@")[0].split("/")
        names[(int(number), int(datatype))] = name
    stack = {name.split(".")[0] for name in names.values()} & ROUTING_STACK
    if stack != ROUTING_STACK:
        fail(f"layer table {path} lacks {', '.join(sorted(ROUTING_STACK - stack))}")
    return names


def read_top(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"can't read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in {path}")
    others = [cell.name for cell in layout.top_cells() if cell.name != top_name]
    if others:
        fail(f"{path} has top cells besides {top_name}: {', '.join(others)}")
    return layout, top


def drawn_layers(layout, top):
    """{(layer, datatype): index} of the layers with shapes under top."""
    found = {}
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            found[(info.layer, info.datatype)] = index
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="A0 GDS")
    parser.add_argument("second", help="A1 GDS")
    parser.add_argument("--top", required=True, help="top cell of both files")
    parser.add_argument("--layer-table", required=True, help="kit's KLayout .lyp file")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", help="report file, besides the standard output")
    options = parser.parse_args()

    started = time.time()
    names = kit_layers(options.layer_table)
    first, first_top = read_top(options.first, options.top)
    second, second_top = read_top(options.second, options.top)
    if first.dbu != second.dbu:
        fail(f"database units differ ({first.dbu} and {second.dbu})")

    # Layers below Metal1 drawn in either file
    first_layers = drawn_layers(first, first_top)
    second_layers = drawn_layers(second, second_top)
    compared = sorted(key for key in set(first_layers) | set(second_layers)
                      if names.get(key, "").split(".")[0] not in ROUTING_STACK)
    if not compared:
        fail("no layer below Metal1 is drawn in either file")
    empty = sorted(key for key, name in names.items()
                   if name.split(".")[0] not in ROUTING_STACK and key not in compared)

    # Deep mode gives the XOR of the flattened layers, worked out on the
    # cell hierarchy, which is far faster than flat tiles on the SRAMs.
    store = db.DeepShapeStore()
    store.threads = options.threads

    def shapes(layout, top, layers, key):
        if key not in layers:
            layers[key] = layout.layer()
        region = db.Region(top.begin_shapes_rec(layers[key]), store)
        texts = db.Texts(top.begin_shapes_rec(layers[key]), store)
        return region, texts

    lines = [
        "Layer XOR below Metal1",
        "",
        f"A0          {options.first}",
        f"A1          {options.second}",
        f"Top cell    {options.top}",
        f"Mode        deep, {options.threads} threads",
        f"Not compared: {', '.join(sorted(ROUTING_STACK))}",
        "Labels are compared by position, not by string.",
        "",
        f"{'Layer':<22} {'GDS':>7} {'A0 shapes':>11} {'A1 shapes':>11} {'XOR':>7}"
        f" {'A0 labels':>10} {'A1 labels':>10} {'label XOR':>10}",
    ]
    differences = 0
    differing_layers = 0
    for key in compared:
        first_region, first_texts = shapes(first, first_top, first_layers, key)
        second_region, second_texts = shapes(second, second_top, second_layers, key)
        region_xor = (first_region ^ second_region).count()
        text_xor = (first_texts.polygons(1) ^ second_texts.polygons(1)).count()
        if first_texts.count() != second_texts.count() and text_xor == 0:
            text_xor = abs(first_texts.count() - second_texts.count())
        differences += region_xor + text_xor
        differing_layers += 1 if region_xor + text_xor else 0
        name = names.get(key, "(not in kit)")
        lines.append(f"{name:<22} {key[0]:>4}/{key[1]:<2} {first_region.count():>11} {second_region.count():>11}"
                     f" {region_xor:>7} {first_texts.count():>10} {second_texts.count():>10} {text_xor:>10}")
    lines += [
        "",
        f"Kit layers below Metal1 with no shapes in either file: {len(empty)}",
        f"Fill layers among them: {', '.join(names[key] for key in empty if names[key].endswith('.filler'))}",
        f"Run time {time.time() - started:.0f} s",
    ]
    if differences:
        lines.append(f"XOR FAIL: {differences} differences on {differing_layers} of {len(compared)} layers")
    else:
        lines.append(f"XOR PASS: {len(compared)} layers, no difference")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if options.report:
        with open(options.report, "w") as file:
            file.write(text)
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
