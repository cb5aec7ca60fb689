#!/usr/bin/env python3
"""Hold the share of SLVT cells to the specification's limit, from a DEF or a structural netlist."""

import argparse
import re
import sys
from collections import Counter

from layout_files import ReadError, netlist_cells, read_def, read_used_spares

SLVT_LIMIT_PCT = 28.0

# Every instance of a kit standard cell counts but fill, tap and decap cells, which carry no logic
KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
NOT_COUNTED = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


# Spare cells for metal-only changes are not logic until a change uses them
SPARE = re.compile(r"^spare_")


def cell_counts(path, used=()):
    """Cells by kit cell name, and the number of spare cells left out; the used spares count as logic."""
    if path.endswith(".def"):
        components = read_def(path)["components"]
        missing = sorted(name for name in used if name not in components)
        if missing:
            raise ReadError(f"{path} has no {missing[0]}, which the list of used spares names")
        left_out = {name for name in components if SPARE.match(name) and name not in used}
        counts = Counter(component["master"] for name, component in components.items() if name not in left_out)
        return counts, len(left_out)
    if used:
        raise ReadError("a list of used spares needs a DEF")
    return netlist_cells(path, None), 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="a .def file, or a structural Verilog netlist")
    parser.add_argument("--used-spares", help="spares that an ECO wired in, which count as logic")
    arguments = parser.parse_args()

    try:
        used = read_used_spares(arguments.used_spares) if arguments.used_spares else {}
        counts, spares = cell_counts(arguments.design, used)
    except (ReadError, OSError) as error:
        print(f"VIOLATION input: cannot check: {error}")
        print("VT CHECK FAIL")
        return 1

    by_vt = Counter()
    skipped = 0
    macros = 0
    for cell, count in counts.items():
        match = KIT_CELL.search(cell)
        if match is None:
            macros += count
        elif NOT_COUNTED.match(cell):
            skipped += count
        else:
            by_vt[VT_NAMES[match.group(1)]] += count
    total = sum(by_vt.values())
    print(f"counted: every kit standard cell but fill, tap, decap and spare cells ({skipped} left out, "
          f"{spares} spare cells (spare_*) left out, {macros} macros left out)")
    if used:
        print(f"used spares: {len(used)} counted as logic")
    print("cells: " + ", ".join(f"{vt} {count}" for vt, count in sorted(by_vt.items())) + f", total {total}")
    if total == 0:
        print("VIOLATION input: no standard cells found")
        print("VT CHECK FAIL")
        return 1
    share = 100.0 * by_vt["SLVT"] / total
    print(f"SLVT share {share:.2f}% of {total} cells, limit {SLVT_LIMIT_PCT:.0f}%")
    if share > SLVT_LIMIT_PCT:
        print(f"VIOLATION slvt share: {share:.2f}% is above {SLVT_LIMIT_PCT:.0f}%")
        print("VT CHECK FAIL")
        return 1
    print("VT CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
