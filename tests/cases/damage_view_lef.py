#!/usr/bin/env python3
"""Copy an abstract LEF with one fault: pin mesh_req_valid moved 1 um along its edge."""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        print("usage: damage_view_lef.py LEF DAMAGED_LEF")
        return 1
    text = Path(sys.argv[1]).read_text()

    pin = re.compile(r"(  PIN mesh_req_valid\n.*?RECT\s+)(-?[\d.]+)(\s+-?[\d.]+\s+)(-?[\d.]+)", re.S)
    text, count = pin.subn(lambda match: f"{match[1]}{float(match[2]) + 1:g}{match[3]}{float(match[4]) + 1:g}",
                           text, count=1)
    if count != 1:
        print(f"error: {sys.argv[1]} has no RECT for pin mesh_req_valid")
        return 1

    Path(sys.argv[2]).parent.mkdir(parents=True, exist_ok=True)
    Path(sys.argv[2]).write_text(text)
    print(f"damaged copy written to {sys.argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
