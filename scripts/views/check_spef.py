# ====================================================================
# check_spef.py : corner scaling of the views' parasitics
# ====================================================================

import argparse
import sys

UNITS = {"PF": 1e3, "FF": 1.0}


def read_spef(path):
    """Total capacitance (fF) and summed resistance (ohm) of each net."""
    names = {}
    capacitance = {}
    resistance = {}
    unit = None
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                unit = float(words[1]) * UNITS[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "names"
            elif section == "names" and key.startswith("*") and key[1:].isdigit():
                names[key] = words[1]
            elif key == "*D_NET":
                if unit is None:
                    raise ValueError(f"{path}: *D_NET before *C_UNIT")
                net = names.get(words[1], words[1])
                capacitance[net] = float(words[2]) * unit
                resistance[net] = 0.0
                section = None
            elif key in ("*CONN", "*CAP"):
                section = key
            elif key == "*RES":
                section = "res"
            elif key == "*END":
                net = None
                section = None
            elif section == "res" and net is not None:
                if len(words) < 4:
                    raise ValueError(f"{path}: unreadable resistor '{line.strip()}'")
                resistance[net] += float(words[3])
    if not capacitance:
        raise ValueError(f"{path}: no *D_NET")
    return capacitance, resistance


def ratios(numerator, denominator, floor):
    return {net: numerator[net] / denominator[net]
            for net in denominator if net in numerator and denominator[net] >= floor}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("slow")
    parser.add_argument("typical")
    parser.add_argument("fast")
    parser.add_argument("--factors", nargs=2, type=float, required=True, metavar=("SLOW", "FAST"),
                        help="capacitance of the slow and fast corners against typical")
    parser.add_argument("--against", nargs=3, metavar=("SLOW", "TYPICAL", "FAST"),
                        help="the sign-off's SPEF files of the same layout")
    parser.add_argument("--floor-ff", type=float, default=0.5)
    arguments = parser.parse_args()

    lines = []
    faults = []
    try:
        corners = {corner: read_spef(path) for corner, path in
                   (("slow", arguments.slow), ("typical", arguments.typical), ("fast", arguments.fast))}
    except (OSError, ValueError, KeyError, IndexError) as error:
        corners = None
        faults.append(f"unreadable: {error}")

    # ------------------------------------------------------------------
    # Scaling against the typical corner
    # ------------------------------------------------------------------
    if corners:
        typical_cap, typical_res = corners["typical"]
        lines.append(f"typical: {len(typical_cap)} nets, {sum(typical_cap.values()) / 1e3:.3f} pF in all")
        for corner, factor in zip(("slow", "fast"), arguments.factors):
            cap, res = corners[corner]
            if set(cap) != set(typical_cap):
                faults.append(f"{corner}: {len(set(cap) ^ set(typical_cap))} nets differ from the typical corner's")
                continue
            scaled = ratios(cap, typical_cap, arguments.floor_ff)
            off = {net: ratio for net, ratio in scaled.items() if abs(ratio - factor) > 1e-4 * factor}
            low, high = min(scaled.values()), max(scaled.values())
            total = sum(cap.values()) / sum(typical_cap.values())
            lines.append(f"{corner}/typical capacitance: {total:.5f} in all, {low:.5f} to {high:.5f} "
                         f"over {len(scaled)} nets of {arguments.floor_ff} fF or more, required {factor}")
            for net in sorted(off)[:10]:
                faults.append(f"{corner}/typical capacitance of {net}: {off[net]:.5f}")
            if len(off) > 10:
                faults.append(f"{corner}: {len(off) - 10} more nets off {factor}")
            changed = [net for net in typical_res if abs(res[net] - typical_res[net]) > 1e-4 * max(typical_res[net], 1.0)]
            lines.append(f"{corner}/typical resistance: {len(changed)} of {len(typical_res)} nets differ")
            for net in sorted(changed)[:10]:
                faults.append(f"{corner}: resistance of {net} is {res[net]:.4f} ohm, typical {typical_res[net]:.4f} ohm")

    # ------------------------------------------------------------------
    # Against the sign-off's own extraction
    # ------------------------------------------------------------------
    if corners and arguments.against:
        for corner, path in zip(("slow", "typical", "fast"), arguments.against):
            try:
                other_cap, other_res = read_spef(path)
            except (OSError, ValueError, KeyError, IndexError) as error:
                faults.append(f"sign-off {corner}: unreadable: {error}")
                continue
            cap, res = corners[corner]
            common = set(cap) & set(other_cap)
            shared = ratios(cap, other_cap, arguments.floor_ff)
            total = sum(cap[net] for net in common) / sum(other_cap[net] for net in common)
            worst = max(shared, key=lambda net: abs(shared[net] - 1))
            changed = [net for net in common if abs(res[net] - other_res[net]) > 1e-3 * max(other_res[net], 1.0)]
            lines.append(f"{corner} against the sign-off: {len(common)} common nets, {len(set(cap) - common)} in the views only, "
                         f"{len(set(other_cap) - common)} in the sign-off only; capacitance {total:.5f} in all, "
                         f"at most {shared[worst]:.5f} ({worst}); resistance differs on {len(changed)} nets")
            if set(cap) != set(other_cap):
                faults.append(f"{corner}: {len(set(cap) ^ set(other_cap))} nets differ from the sign-off's")
            if abs(shared[worst] - 1) > 1e-3:
                faults.append(f"{corner}: capacitance of {worst} {shared[worst]:.4f} times the sign-off's")
            if changed:
                faults.append(f"{corner}: resistance of {len(changed)} nets differs from the sign-off's, such as {sorted(changed)[0]}")

    with open(arguments.report, "w") as report:
        report.write("\n".join(lines + faults) + "\n")
        if faults:
            verdict = f"SPEF FAIL: {len(faults)} fault{'s' if len(faults) > 1 else ''}"
        else:
            slow, fast = arguments.factors
            verdict = f"SPEF PASS: slow and fast capacitance {slow} and {fast} times typical, resistance unchanged"
            if arguments.against:
                verdict += ", every net within 0.1% of the sign-off's"
        report.write(verdict + "\n")
    print(verdict)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
