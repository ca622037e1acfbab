#!/usr/bin/env python3
# ====================================================================
# b0_gates.py : new clock gates against the reference's load enables
# ====================================================================
"""List every clock gate that a design adds to its reference.

Each new gate is given with its enable, its flops and the load enable
that those flops have in the reference. The list fails when a gate
serves flops of two reference enables, a flop that loads on every edge,
fewer flops than the minimum, or an enable other than its flops' own.
"""

import argparse
import os
import sys

import sympy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "power"))
import enables  # noqa: E402
import groups  # noqa: E402


def load(design_file, out_dir):
    os.makedirs(out_dir, exist_ok=True)
    top, elaborated = enables.elaborate(out_dir, design_file, merge=True)
    if top not in elaborated["modules"]:
        raise SystemExit(f"GATES ERROR: {design_file} elaborates without module {top}")
    module = elaborated["modules"][top]
    netlist = groups.Netlist(module)
    by_clock, enable_of, source_of = groups.flop_bits(module, netlist)
    flops = {}
    for cell in module["cells"].values():
        if cell["type"] in groups.FLOP_CELLS:
            reset = cell["connections"].get("ARST", [None])[0]
            polarity = int(str(cell["parameters"].get("ARST_POLARITY", "1")), 2)
            for bit in cell["connections"]["Q"]:
                flops[bit] = (reset, polarity)
    gates = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] == groups.GATE_CELL:
            instance = cell_name[:-len(".u_cell")] if cell_name.endswith(".u_cell") else cell_name
            gates[instance] = cell["connections"]
    return {"module": module, "netlist": netlist, "by_clock": by_clock, "enable_of": enable_of,
            "source_of": source_of, "flops": flops, "gates": gates}


def named_bits(design):
    """{(name, index): bit} of each flop bit under its own name."""
    table = {}
    for bit, source in design["source_of"].items():
        entry = groups.owner(design["netlist"], bit, source)
        if entry is not None:
            table[(entry[0], entry[1])] = bit
    return table


def equal(first, second):
    return not sympy.satisfiable(sympy.Xor(first, second))


def check(reference_file, design_file, out_dir, minimum):
    reference = load(reference_file, os.path.join(out_dir, "reference"))
    design = load(design_file, os.path.join(out_dir, "design"))
    reference_bits = named_bits(reference)
    failures = []
    rows = []

    new = sorted(name for name in design["gates"] if name not in reference["gates"])
    if not new:
        failures.append(f"{design_file} adds no clock gate to {reference_file}")
    for instance in new:
        prefix, unit = groups.unit_of(instance)
        connections = design["gates"][instance]
        netlist = design["netlist"]
        label = netlist.short(instance, prefix)
        test = netlist.signal(connections["SCE"], prefix) or "?"
        bits = design["by_clock"].get(connections["GCLK"][0], [])

        # Enable with the registers' reset released
        resets = {design["flops"][bit] for bit in bits if design["flops"][bit][0] is not None}
        released = {}
        for reset, polarity in resets:
            name = netlist.signal([reset], prefix)
            if name is not None:
                released[name] = sympy.false if polarity else sympy.true
        enable = netlist.formula(connections["GATE"][0], prefix, expand=True, deep=True)
        enable = enable.subs({sympy.Symbol(name): value for name, value in released.items()})
        enable_text = netlist.expression(connections["GATE"], prefix, expand=True)

        # Each flop's load enable in the reference
        loads = {}
        formulas = {}
        unmatched = []
        for bit in bits:
            entry = groups.owner(netlist, bit, design["source_of"][bit])
            key = (entry[0], entry[1]) if entry else None
            old = reference_bits.get(key)
            if old is None:
                unmatched.append(f"{entry[0]}[{entry[1]}]" if entry else "?")
                continue
            found = reference["enable_of"].get(old)
            if found is None:
                loads.setdefault(None, []).append(key)
                continue
            formula = reference["netlist"].formula(found[0], prefix, expand=True, deep=True)
            formula = formula if found[1] else sympy.Not(formula)
            text = reference["netlist"].expression([found[0]], prefix, expand=True)
            text = text if found[1] else f"!({text})"
            loads.setdefault(text, []).append(key)
            formulas[text] = formula
        registers = groups.register_list(netlist, bits, prefix, design["source_of"])

        problems = []
        if len(bits) < minimum:
            problems.append(f"{len(bits)} flops, fewer than {minimum}")
        if unmatched:
            problems.append(f"{len(unmatched)} flops not in the reference ({', '.join(unmatched[:3])})")
        if None in loads:
            problems.append(f"{len(loads[None])} flops load on every edge in the reference")
        texts = [text for text in loads if text is not None]
        if len(texts) > 1:
            problems.append("serves two enables: " + "; ".join(
                f"{text} ({len(loads[text])} flops)" for text in texts))
        elif len(texts) == 1:
            if not equal(enable, formulas[texts[0]]):
                problems.append(f"enable differs from its flops' own ({texts[0]})")
        rows.append({"unit": unit, "gate": label, "enable": enable_text, "test": test,
                     "registers": registers, "flops": len(bits), "reference": texts[0] if len(texts) == 1 else "",
                     "problems": problems})
        failures += [f"{unit} {label}: {problem}" for problem in problems]

    rows.sort(key=lambda row: (groups.UNIT_ORDER.index(row["unit"]), row["gate"]))
    write(out_dir, rows)
    for failure in failures:
        print(f"GATES FAIL: {failure}")
    flops = sum(row["flops"] for row in rows)
    if failures:
        print(f"GATES FAIL: {len(failures)} faults in {len(rows)} new gates")
        return 1
    print(f"GATES PASS: {len(rows)} new gates over {flops} flops, each on one enable of its flops")
    return 0


def write(out_dir, rows):
    with open(os.path.join(out_dir, "gates.tsv"), "w") as handle:
        handle.write("# generated by scripts/b0_gates.py\n")
        handle.write("unit\tgate\tenable\ttest\tregisters\tflops\tproblems\n")
        for row in rows:
            handle.write(f"{row['unit']}\t{row['gate']}\t{row['enable']}\t{row['test']}\t{row['registers']}\t"
                         f"{row['flops']}\t{'; '.join(row['problems'])}\n")
    table = [[row["unit"], row["gate"], row["enable"], str(row["flops"]), "yes" if not row["problems"] else "no"]
             for row in rows]
    with open(os.path.join(out_dir, "gates.rst"), "w") as handle:
        handle.write(".. generated by scripts/b0_gates.py\n\n")
        handle.write(groups.table(table, ["Unit", "Gate", "Enable", "Flops", "One enable"]) + "\n")


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", required=True, help="design file of the reference")
    parser.add_argument("--design", required=True, help="design file with the new gates")
    parser.add_argument("--out", required=True)
    parser.add_argument("--min-flops", type=int, default=8)
    arguments = parser.parse_args()
    sys.exit(check(arguments.reference, arguments.design, arguments.out, arguments.min_flops))
