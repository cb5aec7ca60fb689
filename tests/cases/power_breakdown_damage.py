#!/usr/bin/env python3
"""Copy the files of a sign-off power check with four faults, for the power breakdown's self-test."""

import shutil
import sys
from pathlib import Path

DROPPED_MACRO = "g_bank[1].g_row[3].u_row.u_ram64"
CUT_ROW = "clkbuf_leaf_0_clk_trunk6510"
RENAMED_ROW = "_11474_"
SILENT_CLOCK = r'set "::so::activity(g_bank\[0\].g_row\[0\].u_row.u_ram128.clk)"'


def main():
    if len(sys.argv) != 3:
        print("usage: power_breakdown_damage.py SIGNOFF_OUT DAMAGED_OUT")
        return 1
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    if target.exists():
        shutil.rmtree(target)
    (target / "power").mkdir(parents=True)
    (target / "activity").mkdir()
    shutil.copy(source / "report.json", target / "report.json")
    for name in ["power.tcl", *(path.name for path in (source / "power").glob("macro*.lib"))]:
        shutil.copy(source / "power" / name, target / "power" / name)

    # one macro's row removed, one row cut short, one row of a cell that no view has
    done = set()
    with open(source / "power" / "instances.tsv") as rows, open(target / "power" / "instances.tsv", "w") as damaged:
        for line in rows:
            name = line.split("\t", 1)[0]
            if name == DROPPED_MACRO:
                done.add("dropped")
                continue
            if name == CUT_ROW:
                line = "\t".join(line.rstrip("\n").split("\t")[:5]) + "\n"
                done.add("cut")
            elif name == RENAMED_ROW:
                fields = line.split("\t")
                fields[1] = "MYSTERYx1_ASAP7_75t_L"
                line = "\t".join(fields)
                done.add("renamed")
            damaged.write(line)

    # one macro clock pin without activity
    with open(source / "activity" / "activity.tcl") as lines, open(target / "activity" / "activity.tcl", "w") as damaged:
        for line in lines:
            if line.startswith(SILENT_CLOCK):
                done.add("silent")
                continue
            damaged.write(line)

    missing = {"dropped", "cut", "renamed", "silent"} - done
    if missing:
        print(f"error: {source} has nothing to damage for {', '.join(sorted(missing))}")
        return 1
    print(f"damaged copy written to {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
