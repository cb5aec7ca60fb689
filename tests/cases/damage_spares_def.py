#!/usr/bin/env python3
"""Copy a DEF with spare cells and four faults: cluster 05 gone, one spare unlocked, one input untied, one output wired."""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        print("usage: damage_spares_def.py DEF DAMAGED_DEF")
        return 1
    text = Path(sys.argv[1]).read_text()

    cluster_cells = re.compile(r"^\s*- spare_05_\w+ \w+ .*?;\n", re.M | re.S)
    cluster_pins = re.compile(r" \( spare_05_\w+ \w+ \)")
    unlocked = re.compile(r"^(\s*- spare_11_nand2_0 \w+ \+ )FIXED", re.M)
    untied = re.compile(r" \( spare_12_flop_0 CLK \)")
    wired = re.compile(r"^(\s*- spare_13_low )", re.M)
    faults = [(cluster_cells, "", 16), (cluster_pins, "", 0), (unlocked, r"\1PLACED", 1), (untied, "", 1),
              (wired, r"\1( spare_13_inv_0 Y ) ", 1)]
    for pattern, replacement, wanted in faults:
        text, count = pattern.subn(replacement, text)
        if count == 0 or (wanted and count != wanted):
            print(f"error: {sys.argv[1]} has {count} matches of {pattern.pattern}")
            return 1

    Path(sys.argv[2]).parent.mkdir(parents=True, exist_ok=True)
    Path(sys.argv[2]).write_text(text)
    print(f"damaged copy written to {sys.argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
