#!/usr/bin/env python3
# ====================================================================
# drop_table.py : supply drop by revision and rail
# ====================================================================

import argparse
import json
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"DROP ERROR: {message}")


def read_report(path):
    if not path.is_file():
        fail(f"missing {path}")
    rails = {}
    for line in path.read_text().splitlines()[1:]:
        net, _, power_mw, _, worst_mv, _, worst_pct = line.split()
        rails[net] = (float(power_mw), float(worst_mv), float(worst_pct))
    if not rails:
        fail(f"no rail in {path}")
    return rails


def read_signoff(folder, net):
    log = folder / "ir" / f"{net}.log"
    if not log.is_file():
        fail(f"missing {log}")
    text = log.read_text()
    power = re.search(r"Total power\s*:\s*(\S+)", text)
    drop = re.search(r"Percentage drop\s*:\s*(\S+)", text)
    if not power or not drop:
        fail(f"no figures in {log}")
    return float(power.group(1)) * 1e3, float(drop.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("revisions", nargs="+", help="revision:suffix of its sign-off folder")
    args = parser.parse_args()

    header = ("revision", "rail", "flow_mw", "flow_pct", "workload_mw", "workload_pct",
              "signoff_mw", "signoff_pct")
    print("%-8s %-4s %8s %8s %11s %12s %10s %11s" % header)
    for item in args.revisions:
        revision, suffix = item.split(":")
        flow = read_report(args.dir / revision / "flow.rpt")
        workload = read_report(args.dir / revision / "workload.rpt")
        folder = Path(args.signoff + suffix)
        recorded = json.loads((folder / "report.json").read_text())["figures"]["ir_drop_pct"]
        worst = 0.0
        for net in sorted(flow):
            if net not in workload:
                fail(f"{revision}: no workload figure of {net}")
            signoff_mw, signoff_pct = read_signoff(folder, net)
            worst = max(worst, signoff_pct)
            print("%-8s %-4s %8.2f %8.2f %11.2f %12.2f %10.2f %11.2f" % (
                revision.upper(), net, flow[net][0], flow[net][2], workload[net][0],
                workload[net][2], signoff_mw, signoff_pct))
        if abs(worst - recorded) > 0.01:
            fail(f"{revision}: the sign-off's rails give {worst:.2f} %, its report {recorded:.2f} %")


if __name__ == "__main__":
    main()
