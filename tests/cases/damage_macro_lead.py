#!/usr/bin/env python3
"""Copy a macro lead report at FF with five faults, for the macro lead check's self-test."""

import sys
from pathlib import Path

DROPPED = r"g_bank\[1\].g_row\[3\].u_row.u_ram64"
CUT = r"g_bank\[0\].g_row\[2\].u_row.u_ram64"
NO_FLOPS = r"g_bank\[0\].g_row\[1\].u_row.u_ram64"
LATE = r"g_bank\[0\].g_row\[0\].u_row.u_ram128"
EARLY = r"g_bank\[1\].g_row\[2\].u_row.u_ram128"


def main():
    if len(sys.argv) != 4:
        print("usage: damage_macro_lead.py REPORT ESTIMATE DAMAGED")
        return 1
    report, estimate, damaged = (Path(argument) for argument in sys.argv[1:])
    estimated = {}
    for line in estimate.read_text().splitlines():
        words = line.split()
        if len(words) == 8 and not words[0].startswith("#"):
            estimated[words[0]] = float(words[6])

    done = set()
    lines = []
    for line in report.read_text().splitlines():
        words = line.split()
        name = words[0] if words else ""
        if name == DROPPED:
            done.add("dropped")
            continue
        if name == CUT:
            line = " ".join(words[:5])
            done.add("cut")
        elif name == NO_FLOPS:
            line = " ".join([name, "0", "-", "-", "-", *words[5:7], "-"])
            done.add("no flops")
        elif name == LATE:
            # the macro clock 5 ps after its input flops
            mean = float(words[2])
            line = " ".join([*words[:5], f"{mean + 5:.2f}", words[6], "-5.00"])
            done.add("late")
        elif name == EARLY and name in estimated:
            # 20 ps more lead than the estimate
            mean = float(words[2])
            lead = estimated[name] + 20
            line = " ".join([*words[:5], f"{mean - lead:.2f}", words[6], f"{lead:.2f}"])
            done.add("early")
        lines.append(line)

    missing = {"dropped", "cut", "no flops", "late", "early"} - done
    if missing:
        print(f"error: {report} has nothing to damage for {', '.join(sorted(missing))}")
        return 1
    damaged.parent.mkdir(parents=True, exist_ok=True)
    damaged.write_text("\n".join(lines) + "\n")
    print(f"damaged copy written to {damaged}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
