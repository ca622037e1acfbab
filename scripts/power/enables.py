#!/usr/bin/env python3
# ====================================================================
# enables.py : register load enables exposed for the workload run
# ====================================================================
"""Register load enables of the RTL, counted in the workload run.

prepare writes a copy of the elaborated design that counts each enable
at its clock, and collect joins the counts of a run to the registers.
"""

import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
ENABLE_CELLS = {"$dffe", "$adffe", "$aldffe", "$dffsre", "$sdffe", "$sdffce"}


def fail(message):
    sys.stderr.write(f"ENABLES ERROR: {message}\n")
    sys.exit(1)


def run(command, log_path):
    with open(log_path, "w") as log:
        status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"{command[0]} exited with {status}, see {log_path}")


# ====================================================================
# Elaboration
# ====================================================================
def elaborate(out_dir, design_file="design.json", merge=False):
    design = json.load(open(os.path.join(ROOT, design_file)))
    libs = [f"{FLOW_HOME}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    libs += [f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib"
             for macro in design["macros"]]
    for path in libs:
        if not os.path.exists(path):
            fail(f"can't read {path}")

    # Arrays stay registers, as in synthesis, so that their bits keep names.
    script = [f"read_liberty -lib {path}" for path in libs]
    script += [
        "read_slang --no-implicit-memories --ignore-assertions --top "
        + design["top"] + " " + " ".join(design["files"]),
        "hierarchy -top " + design["top"],
        "proc",
        "flatten",
        "opt_clean",
    ]
    # Equal enable logic becomes one net, so that registers group by it.
    script += ["opt_merge t:*dff* %n"] if merge else []
    script += [
        "opt_dff -nosdff",
        "opt_clean",
        "write_json " + os.path.join(out_dir, "elaborated.json"),
    ]
    with open(os.path.join(out_dir, "elaborate.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    run(["yosys", "-q", "-l", os.path.join(out_dir, "elaborate.log"),
         "-s", os.path.join(out_dir, "elaborate.ys")], os.path.join(out_dir, "elaborate.out"))
    return design["top"], json.load(open(os.path.join(out_dir, "elaborated.json")))


# ====================================================================
# Enables and the bits they load
# ====================================================================
def bit_names(module):
    """{bit: [(name, index)]} of the public names, hierarchy first."""
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name") or name.startswith("$"):
            continue
        bits = net["bits"]
        offset = net.get("offset", 0)
        for position, bit in enumerate(bits):
            if isinstance(bit, str):
                continue
            index = offset + (len(bits) - 1 - position if net.get("upto") else position)
            names.setdefault(bit, []).append((name, index, len(bits)))
    for entries in names.values():
        entries.sort(key=lambda entry: (-entry[0].count("."), entry[0]))
    return names


def find_enables(module):
    names = bit_names(module)
    enables = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] not in ENABLE_CELLS:
            continue
        connections = cell["connections"]
        enable_bit = connections["EN"][0]
        clock_bit = connections["CLK"][0]
        polarity = int(str(cell["parameters"].get("EN_POLARITY", "1")), 2)
        if isinstance(enable_bit, str) or isinstance(clock_bit, str):
            continue
        key = (enable_bit, polarity, clock_bit)
        entry = enables.setdefault(key, {"bits": [], "clock": None})
        # A clock port is named as such, a gated clock by its gate.
        clock_names = [name for name, _, _ in names.get(clock_bit, [])]
        ports = [name for name in clock_names if name in module["ports"]]
        entry["clock"] = (ports or clock_names or ["?"])[0]
        for bit in connections["Q"]:
            for name, index, width in names.get(bit, []):
                entry["bits"].append([name, index, width])
    listed = []
    for number, ((enable_bit, polarity, clock_bit), entry) in enumerate(sorted(enables.items())):
        listed.append({"number": number, "enable_bit": enable_bit, "polarity": polarity,
                       "clock_bit": clock_bit, "clock": entry["clock"], "bits": entry["bits"]})
    return listed


# ====================================================================
# Counting copy
# ====================================================================
def counting_copy(top, elaborated, enables, out_dir, design_file="design.json"):
    module = elaborated["modules"][top]
    ports = [(name, port["direction"], len(port["bits"])) for name, port in module["ports"].items()]
    module["ports"]["power_enable"] = {"direction": "output",
                                       "bits": [entry["enable_bit"] for entry in enables]}
    module["ports"]["power_clock"] = {"direction": "output",
                                      "bits": [entry["clock_bit"] for entry in enables]}
    module["netnames"]["power_enable"] = {"hide_name": 0, "bits": module["ports"]["power_enable"]["bits"]}
    module["netnames"]["power_clock"] = {"hide_name": 0, "bits": module["ports"]["power_clock"]["bits"]}
    elaborated["modules"] = {"sched_enables": module}
    json_path = os.path.join(out_dir, "exposed.json")
    with open(json_path, "w") as handle:
        json.dump(elaborated, handle)
    netlist = os.path.join(out_dir, "exposed.v")
    run(["yosys", "-q", "-p", f"read_json {json_path}; write_verilog -noattr {netlist}"],
        os.path.join(out_dir, "exposed.log"))

    count = len(enables)
    polarities = "".join(str(entry["polarity"]) for entry in reversed(enables))
    lines = [f"// generated by scripts/power/enables.py from the RTL of {design_file}", "",
             f"module {top} ("]
    lines.append(",\n".join(f"  {direction} wire {'[%d:0] ' % (width - 1) if width > 1 else ''}{name}"
                            for name, direction, width in ports))
    lines += [");", "",
              f"  wire [{count - 1}:0] power_enable;",
              f"  wire [{count - 1}:0] power_clock;",
              f"  localparam [{count - 1}:0] POLARITY = {count}'b{polarities};", "",
              "  sched_enables u_design ("]
    lines.append(",\n".join(f"    .{name} ({name})" for name, _, _ in ports)
                 + ",\n    .power_enable (power_enable),\n    .power_clock (power_clock)")
    lines += ["  );", "",
              f"  longint unsigned edges [{count}];",
              f"  longint unsigned loads [{count}];", "",
              "  for (genvar k = 0; k < %d; k++) begin : g_count" % count,
              "    initial begin",
              "      edges[k] = 0;",
              "      loads[k] = 0;",
              "    end",
              "    always @(posedge power_clock[k]) begin",
              "      edges[k] <= edges[k] + 1;",
              "      if (power_enable[k] === POLARITY[k]) loads[k] <= loads[k] + 1;",
              "    end",
              "  end", "",
              "  final begin",
              "    string path;",
              "    int handle;",
              "    if (!$value$plusargs(\"enable_counts=%s\", path)) path = \"enable_counts.txt\";",
              "    handle = $fopen(path, \"w\");",
              "    for (int k = 0; k < %d; k++) $fdisplay(handle, \"%%0d %%0d %%0d\", k, edges[k], loads[k]);" % count,
              "    $fclose(handle);",
              "  end", "", "endmodule", ""]
    with open(os.path.join(out_dir, "enables.v"), "w") as handle:
        handle.write(open(netlist).read())
        handle.write("\n" + "\n".join(lines))


def prepare(out_dir, design_file="design.json"):
    os.makedirs(out_dir, exist_ok=True)
    top, elaborated = elaborate(out_dir, design_file)
    if top not in elaborated["modules"]:
        fail(f"the elaborated design has no module {top}")
    enables = find_enables(elaborated["modules"][top])
    if not enables:
        fail("the elaborated design has no register with a load enable")
    with open(os.path.join(out_dir, "enables.json"), "w") as handle:
        json.dump(enables, handle, indent=1)
    counting_copy(top, elaborated, enables, out_dir, design_file)
    print(f"ENABLES {len(enables)} enables over {sum(len(e['bits']) for e in enables)} named bits")


# ====================================================================
# Counts of a run
# ====================================================================
def collect(out_dir, counts_path):
    enables = json.load(open(os.path.join(out_dir, "enables.json")))
    if not os.path.exists(counts_path):
        fail(f"can't read {counts_path}")
    counts = {}
    for line in open(counts_path):
        fields = line.split()
        if len(fields) != 3 or not all(field.isdigit() for field in fields):
            fail(f"unparsed line in {counts_path}: {line.rstrip()}")
        counts[int(fields[0])] = (int(fields[1]), int(fields[2]))
    if len(counts) != len(enables):
        fail(f"{counts_path} holds {len(counts)} of {len(enables)} enables")
    with open(os.path.join(out_dir, "enables.tsv"), "w") as handle:
        handle.write("# generated by scripts/power/enables.py\n")
        handle.write("register\tindex\twidth\tenable\tclock\tedges\tloads\n")
        for entry in enables:
            edges, loads = counts[entry["number"]]
            for name, index, width in entry["bits"]:
                handle.write(f"{name}\t{index}\t{width}\t{entry['number']}\t{entry['clock']}\t{edges}\t{loads}\n")
    print(f"ENABLES counted {len(enables)} enables")


if __name__ == "__main__":
    if len(sys.argv) in (3, 4) and sys.argv[1] == "prepare":
        prepare(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "collect":
        collect(sys.argv[2], sys.argv[3])
    else:
        fail("usage: enables.py prepare OUT_DIR [DESIGN_FILE] | collect OUT_DIR COUNTS_FILE")
