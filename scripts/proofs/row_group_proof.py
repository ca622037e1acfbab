#!/usr/bin/env python3
# ====================================================================
# row_group_proof.py : wrong row group of slice 0 only when illegal
# ====================================================================

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "b0"))
from b0_proof import Model, fail, run  # noqa: E402

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")

# Each proved unit, its probe and the sources it instantiates
UNITS = {
    "planner": {"module": "sched_planner", "probe": "row_group_probe.sv", "macros": [],
                "files": ["sched_clock_gate.sv", "sched_select.sv"]},
    "slice": {"module": "sched_slice", "probe": "slice_key_probe.sv",
              "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist"],
              "files": ["sched_clock_gate.sv", "sched_select.sv", "sched_scorer.sv", "sched_sram_256x64.sv"]},
}

CLAIMS = {
    "planner": "slice 0 reads the mutant's row group only for an illegal row",
    "slice": "a slice's key in phase 6 is legal only for a legal row",
}


def probe_copy(rtl, unit, row, out_dir):
    source = open(os.path.join(rtl, f"{unit['module']}.sv")).read()
    probe = open(os.path.join(os.path.dirname(os.path.abspath(__file__)), unit["probe"])).read()
    probe = re.sub(r"localparam int PROBE_ROW = \d+;", f"localparam int PROBE_ROW = {row};", probe)
    end = source.rstrip().rfind("endmodule")
    if end < 0:
        fail(f"can't place the probe in the {unit['module']} copy")
    path = os.path.join(out_dir, f"{unit['module']}_probe.sv")
    with open(path, "w") as handle:
        handle.write(source[:end] + probe + "\n" + source[end:])
    return path


def elaborate(rtl, unit, copy, parameters, out_dir):
    libraries = [f"{FLOW_HOME}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    libraries += [f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib" for macro in unit["macros"]]
    files = [os.path.abspath(os.path.join(rtl, name)) for name in unit["files"]]
    options = " ".join(f"-G {parameter}" for parameter in parameters)
    top = unit["module"]
    script = [f"read_liberty -lib {library}" for library in libraries]
    script += [
        f"read_slang --no-implicit-memories --top {top} {options} {' '.join(files)} {copy}",
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "chformal -lower",
        "opt_clean",
        "write_json elaborated.json",
    ]
    with open(os.path.join(out_dir, "elaborate.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    if run(["yosys", "-q", "-l", "elaborate.log", "-s", "elaborate.ys"],
           os.path.join(out_dir, "elaborate.out"), out_dir) != 0:
        fail(f"Yosys could not elaborate the {top} copy, see {out_dir}/elaborate.log")
    return json.load(open(os.path.join(out_dir, "elaborated.json")))["modules"][top]


def prove(arguments):
    out_dir = os.path.abspath(arguments.out)
    os.makedirs(out_dir, exist_ok=True)
    unit = UNITS[arguments.unit]
    top = unit["module"]
    copy = probe_copy(arguments.rtl, unit, arguments.row, out_dir)
    module = elaborate(arguments.rtl, unit, copy, arguments.parameter, out_dir)

    # Functional mode: scan ports at 0, each gate a load enable
    counts = {kind: sum(cell["type"] == kind for cell in module["cells"].values()) for kind in ("$assert", "$assume")}
    if counts["$assert"] < 1 or counts["$assume"] < 3:
        fail(f"the {top} copy holds {counts['$assert']} assertions and {counts['$assume']} assumptions")
    tied = set()
    for port in ("scan_mode", "scan_en"):
        if port in module["ports"]:
            tied.update(module["ports"].pop(port)["bits"])
    model = Model(module)
    gates = model.gates_as_enables(tied)
    model.tie(tied, "0")
    macros = model.macros_cut()
    with open(os.path.join(out_dir, "model.json"), "w") as handle:
        json.dump({"creator": "row_group_proof.py", "modules": {top: module}}, handle)

    with open(os.path.join(out_dir, "row_group.sby"), "w") as handle:
        handle.write("\n".join([
            "[options]",
            "mode prove",
            "",
            "[engines]",
            "abc pdr",
            "",
            "[script]",
            "read_json model.json",
            "async2sync",
            f"prep -top {top}",
            "techmap",
            "opt -fast",
            "setundef -undriven -anyseq",
            "setundef -anyseq",
            "",
            "[files]",
            "model.json",
            "",
        ]))
    status = run(["timeout", str(arguments.seconds), "sby", "-f", "row_group.sby"],
                 os.path.join(out_dir, "sby.out"), out_dir)
    log = open(os.path.join(out_dir, "sby.out")).read()
    detail = f"{top}, {gates} gates as enables, {macros} macros cut"
    if arguments.unit == "planner":
        detail += f", bit 2 of window row {arguments.row}'s term"
    if status == 124:
        print(f"ROW GROUP PROOF FAIL: undecided after {arguments.seconds} s, {detail}")
        return 1
    if status == 0 and re.search(r"DONE \(PASS", log):
        print(f"ROW GROUP PROOF PASS: {CLAIMS[arguments.unit]}, {detail}")
        return 0
    result = re.search(r"DONE \((\w+)", log)
    print(f"ROW GROUP PROOF FAIL: {result.group(1) if result else 'no answer'}, {detail}, see {out_dir}/sby.out")
    return 1


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Row group of slice 0 against the planner's row mask")
    parser.add_argument("--rtl", required=True, help="folder of the sources")
    parser.add_argument("--unit", required=True, choices=sorted(UNITS))
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE for the unit")
    parser.add_argument("--row", type=int, default=3, help="window row whose term loses bit 2")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seconds", type=int, default=900)
    sys.exit(prove(parser.parse_args()))
