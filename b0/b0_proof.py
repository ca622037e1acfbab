#!/usr/bin/env python3
# ====================================================================
# b0_proof.py : B0 unit proved equal to A1 with gates as enables
# ====================================================================
"""Prove one unit of a design equal to the same unit of a reference.

Both are elaborated by Yosys. Every clock gate becomes a load enable on
the flops behind it, with its clock input as their clock, and a gate
whose test input is a port missing from the reference takes that input
at 0. The SRAM macros are cut out: their outputs become inputs of both
copies and their inputs become outputs. Only registers and ports keep
their names, so the proof matches the copies at their registers.
"""

import argparse
import json
import os
import re
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
GATE_CELL = "sg13g2_slgcp_1"
MUX_CELL = "sg13g2_mux2_1"
FLOPS = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffsr": "$dffsre"}


def fail(message):
    sys.stderr.write(f"PROOF ERROR: {message}\n")
    sys.exit(2)


def run(command, log_path, cwd):
    with open(log_path, "w") as log:
        return subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT).returncode


# ====================================================================
# Elaboration
# ====================================================================
def elaborate(design_file, unit, parameters, name, out_dir):
    design = json.load(open(design_file))
    libs = [f"{FLOW_HOME}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    libs += [f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib"
             for macro in design["macros"]]
    for path in libs + design["files"]:
        if not os.path.exists(path):
            fail(f"can't read {path}")
    options = " ".join(f"-G {parameter}" for parameter in parameters)
    script = [f"read_liberty -lib {path}" for path in libs]
    script += [
        f"read_slang --no-implicit-memories --ignore-assertions --top {unit} {options} "
        + " ".join(os.path.abspath(path) for path in design["files"]),
        f"hierarchy -top {unit}",
        "proc",
        "flatten",
        "opt_clean",
        f"write_json {name}_elaborated.json",
    ]
    with open(os.path.join(out_dir, f"{name}_elaborate.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    status = run(["yosys", "-q", "-l", f"{name}_elaborate.log", "-s", f"{name}_elaborate.ys"],
                 os.path.join(out_dir, f"{name}_elaborate.out"), out_dir)
    if status != 0:
        fail(f"Yosys could not elaborate {unit} of {design_file}, see {out_dir}/{name}_elaborate.log")
    elaborated = json.load(open(os.path.join(out_dir, f"{name}_elaborated.json")))
    return elaborated["modules"][unit]


# ====================================================================
# Model of the gates and the macros
# ====================================================================
class Model:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.next_bit = 1 + max([bit for net in module["netnames"].values() for bit in net["bits"]
                                 if isinstance(bit, int)], default=1)
        self.count = 0

    def bit(self):
        self.next_bit += 1
        return self.next_bit

    def cell(self, kind, connections, parameters, directions):
        self.count += 1
        self.cells[f"$b0proof${self.count}"] = {"hide_name": 1, "type": kind, "parameters": parameters,
                                                 "attributes": {}, "port_directions": directions,
                                                 "connections": connections}

    def gate(self, first, second, kind):
        output = self.bit()
        self.cell(kind, {"A": [first], "B": [second], "Y": [output]},
                  {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
                  {"A": "input", "B": "input", "Y": "output"})
        return output

    def tie(self, bits, value):
        """Drive every use of the given bits with a constant."""
        for cell in self.cells.values():
            for port, connection in cell["connections"].items():
                cell["connections"][port] = [value if bit in bits else bit for bit in connection]

    def gates_as_enables(self, tied):
        clocks = {}
        for name, cell in list(self.cells.items()):
            if cell["type"] != GATE_CELL:
                continue
            connections = cell["connections"]
            test = connections["SCE"][0]
            enable = connections["GATE"][0] if test in tied else self.gate(connections["GATE"][0], test, "$or")
            clocks[connections["GCLK"][0]] = (connections["CLK"][0], enable)
            del self.cells[name]
        for cell in self.cells.values():
            if "CLK" not in cell["connections"] or cell["connections"]["CLK"][0] not in clocks:
                continue
            if cell["type"] not in FLOPS:
                fail(f"a {cell['type']} sits behind a clock gate")
            clock, enable = clocks[cell["connections"]["CLK"][0]]
            cell["type"] = FLOPS[cell["type"]]
            cell["connections"]["CLK"] = [clock]
            cell["connections"]["EN"] = [enable]
            cell["parameters"]["EN_POLARITY"] = 1
            cell["port_directions"]["EN"] = "input"
        return len(clocks)

    def macros_cut(self):
        cut = 0
        for name, cell in list(self.cells.items()):
            if not cell["type"].startswith("RM_IHPSG13"):
                continue
            label = name.replace(".", "_").replace("[", "_").replace("]", "_")
            for port, bits in cell["connections"].items():
                direction = "output" if cell["port_directions"][port] == "output" else "input"
                # A macro's output is an input of the copy, and the other way round
                port_name = f"cut_{label}_{port}"
                self.module["ports"][port_name] = {"direction": "input" if direction == "output" else "output",
                                                   "bits": bits}
                self.module["netnames"][port_name] = {"hide_name": 0, "bits": bits, "attributes": {}}
            del self.cells[name]
            cut += 1
        return cut

    def muxes(self):
        for cell in self.cells.values():
            if cell["type"] == MUX_CELL:
                connections = cell["connections"]
                cell["type"] = "$mux"
                cell["parameters"] = {"WIDTH": 1}
                cell["connections"] = {"A": connections["A0"], "B": connections["A1"],
                                       "S": connections["S"], "Y": connections["X"]}
                cell["port_directions"] = {"A": "input", "B": "input", "S": "input", "Y": "output"}

    def registers_and_ports_only(self):
        flop_bits = set()
        for cell in self.cells.values():
            if cell["type"].startswith("$") and "Q" in cell["connections"]:
                flop_bits.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
        kept = {}
        for name, net in self.module["netnames"].items():
            bits = [bit for bit in net["bits"] if isinstance(bit, int)]
            if name in self.module["ports"] or (bits and all(bit in flop_bits for bit in bits)):
                kept[name] = net
            else:
                kept[f"$b0proof${name}"] = dict(net, hide_name=1)
        self.module["netnames"] = kept


def model(module, tied_ports):
    tied = set()
    for port in tied_ports:
        tied.update(module["ports"].pop(port)["bits"])
    result = Model(module)
    gates = result.gates_as_enables(tied)
    result.tie(tied, "0")
    macros = result.macros_cut()
    result.muxes()
    result.registers_and_ports_only()
    return gates, macros


# ====================================================================
# Proof
# ====================================================================
def prove(arguments):
    out_dir = os.path.abspath(arguments.out)
    os.makedirs(out_dir, exist_ok=True)
    gold = elaborate(arguments.reference, arguments.unit, arguments.parameter, "gold", out_dir)
    gate = elaborate(arguments.design, arguments.unit, arguments.parameter, "gate", out_dir)

    # Ports that only the design has are its new test inputs
    extra = [port for port in gate["ports"] if port not in gold["ports"]]
    missing = [port for port in gold["ports"] if port not in gate["ports"]]
    if missing:
        fail(f"{arguments.unit} of {arguments.design} lacks the ports {', '.join(missing)}")
    if any(gate["ports"][port]["direction"] != "input" or len(gate["ports"][port]["bits"]) != 1 for port in extra):
        fail(f"{arguments.unit} of {arguments.design} has new ports other than one-bit inputs: {', '.join(extra)}")
    gold_gates, gold_macros = model(gold, [])
    gate_gates, gate_macros = model(gate, extra)
    for side, module in (("gold", gold), ("gate", gate)):
        with open(os.path.join(out_dir, f"{side}.json"), "w") as handle:
            json.dump({"creator": "b0_proof.py", "modules": {side: module}}, handle)

    # Induction over a few cycles from any state, after the reset has
    # become a synchronous input on both sides
    depth = arguments.depth
    script = [
        "read_json gold.json",
        "read_json gate.json",
        "async2sync",
        "opt_clean",
        "equiv_make gold gate equiv",
        "hierarchy -top equiv",
        f"equiv_simple -seq {depth}",
        f"equiv_induct -seq {depth}",
        "equiv_status",
        "equiv_status -assert",
    ]
    with open(os.path.join(out_dir, "prove.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    status = run(["timeout", str(arguments.seconds), "yosys", "-l", "prove.log", "-s", "prove.ys"],
                 os.path.join(out_dir, "prove.out"), out_dir)
    log = open(os.path.join(out_dir, "prove.log")).read() if os.path.exists(os.path.join(out_dir, "prove.log")) else ""
    counts = re.findall(r"Of those cells (\d+) are proven and (\d+) are unproven", log)
    first = re.search(r"Unproven \$equiv \S+ \\(\S+)_gold (\[\d+\])?", log)
    cells = re.findall(r"Found (\d+) \$equiv cells", log)
    label = f"{arguments.unit}{' ' + ' '.join(arguments.parameter) if arguments.parameter else ''}"
    detail = f"{gate_gates} gates ({gold_gates} in the reference), {gate_macros} macros cut"
    if status == 124:
        print(f"PROOF FAIL: {label}: undecided after {arguments.seconds} s, {detail}")
        return 1
    if status == 0 and "Equivalence successfully proven" in log and cells:
        print(f"PROOF PASS: {label}: {cells[-1]} register and output bits proved equal, {detail}")
        return 0
    if counts:
        proven, unproven = (int(value) for value in counts[-1])
        where = f", first {first.group(1)}{first.group(2) or ''}" if first else ""
        print(f"PROOF FAIL: {label}: {unproven} of {proven + unproven} register and output bits unproven{where}, {detail}")
    else:
        print(f"PROOF FAIL: {label}: Yosys exited with {status}, see {out_dir}/prove.log")
    return 1


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", required=True, help="design file of the reference")
    parser.add_argument("--design", required=True, help="design file to prove")
    parser.add_argument("--unit", required=True, help="module to compare")
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE for the module")
    parser.add_argument("--out", required=True)
    parser.add_argument("--depth", type=int, default=2)
    parser.add_argument("--seconds", type=int, default=600)
    sys.exit(prove(parser.parse_args()))
