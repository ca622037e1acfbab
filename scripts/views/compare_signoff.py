# ====================================================================
# compare_signoff.py : block views against the sign-off's port timing
# ====================================================================

import argparse
import fnmatch
import hashlib
import json
import os
import re
import sys

GROUPS = ["trk_*", "path_*", "apb_*"]
SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"
LIMIT_SHARE = 0.02
LIMIT_FLOOR = 0.020


class Missing(Exception):
    pass


# ====================================================================
# View side
# ====================================================================
def read_view(path):
    """Port arcs of port_timing.tcl: {port: (direction, clock, first, second)}."""
    ports = {}
    with open(path) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 5 or words[0] not in ("input", "output"):
                raise Missing(f"{path}: unreadable line '{line.strip()}'")
            values = [None if word == "none" else float(word) for word in words[3:]]
            ports[words[1]] = (words[0], words[2], *values)
    if not ports:
        raise Missing(f"{path}: no port")
    return ports


# ====================================================================
# Sign-off side
# ====================================================================
def read_constraints(path):
    """Periods, uncertainties, derates and port delays of effective.sdc."""
    text = open(path).read().replace("\\\n", " ")
    clocks = {}
    uncertainty = {}
    derate = {}
    delays = {}
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "create_clock":
            clocks[words[words.index("-name") + 1]] = float(words[words.index("-period") + 1])
        elif words[0] == "set_clock_uncertainty" and words[1] in ("-setup", "-hold") and len(words) == 4:
            uncertainty[(words[3].strip("{}"), words[1][1:])] = float(words[2])
        elif words[0] == "set_timing_derate" and len(words) == 3:
            derate[words[1][1:]] = float(words[2])
        elif words[0] in ("set_input_delay", "set_output_delay"):
            match = re.match(r"(set_\w+_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay"
                             r" -reference_pin \[get_pins \{(.+?)\}\] \[get_ports \{(.+?)\}\]$", line.strip())
            if not match:
                raise Missing(f"{path}: port delay without a reference pin: '{line.strip()}'")
            command, value, clock, side, pin, names = match.groups()
            for port in names.split():
                delays[(port, side)] = (float(value), clock, pin)
    for side in ("early", "late"):
        if side not in derate:
            raise Missing(f"{path}: no {side} derate")
    return clocks, uncertainty, derate, delays


def read_facts(path):
    """Worst slack of each port and the reference pins' latencies from sta.tsv."""
    slack = {}
    reference = {}
    ended = False
    with open(path) as facts:
        for line in facts:
            words = line.rstrip("\n").split("\t")
            if words[0] == "slack":
                side, role, is_port, value, end, start = words[1:7]
                port = end if is_port == "1" else start
                key = (port, side, role)
                slack[key] = min(float(value), slack.get(key, float("inf")))
            elif words[0] == "reference":
                reference[(words[1], words[2])] = float(words[3])
            elif words[0] == "end":
                ended = True
    if not ended:
        raise Missing(f"{path}: no end row")
    return slack, reference


def reported_references(path):
    """Latency of the reference pin in each full path between a clocked port and a register."""
    found = []
    with open(path) as report:
        blocks = report.read().split("Startpoint: ")[1:]
    for block in blocks:
        if not re.search(r"\((input|output) port clocked by \S+\)", block):
            continue
        edge = None
        pin_time = None
        for line in block.splitlines():
            match = re.search(r"(-?\d+\.\d+)\s+clock \S+ \((rise|fall) edge\)", line)
            if match:
                edge = float(match.group(1))
                pin_time = None
            elif re.search(r"\s(input|output) external delay", line):
                if edge is None or pin_time is None:
                    raise Missing(f"{path}: a port delay without a clock path above it")
                found.append(pin_time - edge)
            elif re.search(r"\d\s+[\^v]\s+\S", line):
                pin_time = float(re.findall(r"-?\d+\.\d+", re.split(r"\s[\^v]\s", line)[0])[-1])
    return found


def signoff_figures(folder, corner):
    """Sign-off figures by port, in the terms of the view table."""
    base = os.path.join(folder, corner)
    for name in ("effective.sdc", "sta.tsv", "setup.rpt", "hold.rpt"):
        if not os.path.isfile(os.path.join(base, name)):
            raise Missing(f"{base}/{name} is missing")
    clocks, uncertainty, derate, delays = read_constraints(os.path.join(base, "effective.sdc"))
    slack, reference = read_facts(os.path.join(base, "sta.tsv"))

    # Each budget counts from the clock arrival at its reference pin, the
    # late one for setup and the early one for hold. sta.tsv gives the
    # mean of early and late, which is the latency without derates, so
    # the derates scale it. With period T, uncertainty U, budget D and
    # slack S, the figures from the clock edge at the source are:
    #   setup requirement     T - U - (latency + D) - S
    #   clock-to-output       T - U + latency - D - S
    #   hold requirement      latency + D - U - S
    #   min clock-to-output   S + latency - D + U
    figures = {}
    ports = {port for port, side in delays}
    for port in ports:
        for side in ("max", "min"):
            if (port, side) not in delays:
                continue
            value, clock, pin = delays[(port, side)]
            if (clock, pin) not in reference:
                raise Missing(f"{base}/sta.tsv: no reference row for {clock} {pin}")
            period = clocks[clock]
            latency = reference[(clock, pin)] * derate["late" if side == "max" else "early"]
            input_role = "setup" if side == "max" else "hold"
            output_role = "output " + input_role
            if (port, side, input_role) in slack:
                worst = slack[(port, side, input_role)]
                if side == "max":
                    figure = period - uncertainty[(clock, "setup")] - latency - value - worst
                else:
                    figure = latency + value - uncertainty[(clock, "hold")] - worst
                figures[(port, input_role)] = figure
            if (port, side, output_role) in slack:
                worst = slack[(port, side, output_role)]
                if side == "max":
                    figure = period - uncertainty[(clock, "setup")] + latency - value - worst
                else:
                    figure = worst + latency - value + uncertainty[(clock, "hold")]
                figures[(port, output_role)] = figure

    # Check the conversion on the port paths that the reports show in full
    checks = []
    for name, side in (("setup.rpt", "late"), ("hold.rpt", "early")):
        shown = reported_references(os.path.join(base, name))
        expected = [latency * derate[side] for latency in reference.values()]
        for latency in shown:
            checks.append(min(abs(latency - value) for value in expected))
    return figures, checks


def signoff_layout(report_path, layout):
    """Line on whether the sign-off judged the views' DEF, and a fault if not."""
    digest = hashlib.sha256()
    with open(layout, "rb") as design:
        for block in iter(lambda: design.read(1 << 20), b""):
            digest.update(block)
    with open(report_path) as report:
        inputs = json.load(report).get("inputs", {})
    judged = {path: value for path, value in inputs.items() if path.endswith(".def")}
    if not judged:
        raise Missing(f"{report_path} names no DEF among its inputs")
    same = [path for path, value in judged.items() if value == digest.hexdigest()]
    if same:
        return f"layout: the sign-off judged {same[0]}, equal to {layout}", None
    return None, (f"layout: the sign-off did not judge {layout}, but {', '.join(sorted(judged))}, "
                  "whose content differs")


# ====================================================================
# Comparison
# ====================================================================
ROWS = [
    ("setup", SLOW, "input", 2, "setup", max),
    ("clock_to_output", SLOW, "output", 2, "output setup", max),
    ("hold", FAST, "input", 3, "hold", max),
    ("min_clock_to_output", FAST, "output", 3, "output hold", min),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("slow_view", help="port_timing.tcl table of the slow view")
    parser.add_argument("fast_view", help="port_timing.tcl table of the fast view")
    parser.add_argument("signoff", help="the sign-off's timing/func folder")
    parser.add_argument("--layout", required=True, help="the final DEF that the views were made from")
    parser.add_argument("--signoff-report", required=True, help="the sign-off's report.json")
    arguments = parser.parse_args()

    lines = []
    faults = []
    try:
        line, fault = signoff_layout(arguments.signoff_report, arguments.layout)
        lines += [line] if line else []
        faults += [fault] if fault else []
    except (OSError, ValueError, AttributeError, Missing) as error:
        faults.append(f"layout: {error}")
    views = {}
    signoff = {}
    for corner, path in ((SLOW, arguments.slow_view), (FAST, arguments.fast_view)):
        try:
            views[corner] = read_view(path)
        except (OSError, Missing) as error:
            faults.append(f"view {corner}: {error}")
        try:
            signoff[corner], checks = signoff_figures(arguments.signoff, corner)
            if checks:
                lines.append(f"{corner}: reference latency of {len(checks)} full port paths in the reports "
                             f"within {max(checks) * 1e3:.1f} ps of the converted one")
                if max(checks) > 0.001:
                    faults.append(f"{corner}: the reports' reference latency is {max(checks) * 1e3:.1f} ps "
                                  "from the converted one")
            else:
                lines.append(f"{corner}: no port path shown in full in the reports, conversion not cross-checked")
        except (OSError, Missing, KeyError, ValueError, IndexError) as error:
            faults.append(f"sign-off {corner}: {error}")

    header = f"{'Arc':20s} {'Ports':7s} {'Port':16s} {'View':>8s} {'Sign-off':>8s} {'Diff':>8s} {'Limit':>7s}  Result"
    rows = [header]
    for kind, corner, direction, column, role, worst in ROWS:
        for group in GROUPS:
            label = f"{kind:20s} {group:7s}"
            if corner not in views or corner not in signoff:
                faults.append(f"{kind} {group}: no figures at {corner}")
                rows.append(f"{label} {'.':16s} {'.':>8s} {'.':>8s} {'.':>8s} {'.':>7s}  FAIL missing")
                continue
            candidates = {port: values[column] for port, values in views[corner].items()
                          if values[0] == direction and fnmatch.fnmatchcase(port, group) and values[column] is not None}
            if not candidates:
                faults.append(f"{kind} {group}: no arc in the {corner} view")
                rows.append(f"{label} {'.':16s} {'.':>8s} {'.':>8s} {'.':>8s} {'.':>7s}  FAIL missing")
                continue
            port = worst(candidates, key=lambda name: (candidates[name], name))
            view = candidates[port]
            figure = signoff[corner].get((port, role))
            if figure is None:
                faults.append(f"{kind} {group}: the sign-off has no {role} slack of {port}")
                rows.append(f"{label} {port:16s} {view:8.3f} {'.':>8s} {'.':>8s} {'.':>7s}  FAIL missing")
                continue
            limit = max(LIMIT_SHARE * abs(figure), LIMIT_FLOOR)
            difference = view - figure
            verdict = "PASS" if abs(difference) <= limit else "FAIL"
            if verdict == "FAIL":
                faults.append(f"{kind} {group}: {port} differs by {difference:+.3f} ns, limit {limit:.3f} ns")
            shown = f"{difference:+.3f}".replace("-0.000", "0.000").replace("+0.000", "0.000")
            rows.append(f"{label} {port:16s} {view:8.3f} {figure:8.3f} {shown:>8s} {limit:7.3f}  {verdict}")
            others = {name: value for (name, name_role), value in signoff[corner].items()
                      if name_role == role and fnmatch.fnmatchcase(name, group)}
            if others:
                other = worst(others, key=lambda name: (others[name], name))
                if other != port:
                    lines.append(f"{kind} {group}: the sign-off's own worst is {other} at {others[other]:.3f} ns")

    with open(arguments.report, "w") as report:
        report.write("\n".join(rows + lines + faults) + "\n")
        failed = sum(row.split()[-1] in ("FAIL", "missing") for row in rows[1:])
        if faults:
            verdict = f"VIEWS FAIL: {failed} of {len(rows) - 1} rows missing or over the limit"
            if len(faults) > failed:
                verdict += f", {len(faults) - failed} other faults"
        else:
            verdict = (f"VIEWS PASS: {len(rows) - 1} rows within {LIMIT_SHARE:.0%} or "
                       f"{LIMIT_FLOOR * 1e3:.0f} ps of the sign-off")
        report.write(verdict + "\n")
    print("\n".join([line for line in lines + faults if line.startswith("layout: ")] + rows))
    print(verdict)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
