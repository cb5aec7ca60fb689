#!/usr/bin/env python3
"""Copy a Liberty view with one fault: every timing group of pin mesh_req_valid removed."""

import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        print("usage: damage_view_liberty.py LIBERTY DAMAGED_LIBERTY")
        return 1
    lines = Path(sys.argv[1]).read_text().splitlines(keepends=True)

    kept = []
    in_pin = False
    pin_depth = 0
    timing_depth = 0
    depth = 0
    removed = 0
    for line in lines:
        opening = line.count("{")
        closing = line.count("}")
        if not in_pin and line.strip().startswith('pin("mesh_req_valid")'):
            in_pin = True
            pin_depth = depth
        elif in_pin and timing_depth == 0 and line.strip().startswith("timing()"):
            timing_depth = depth + 1
            removed += 1
        depth += opening - closing
        if timing_depth == 0:
            kept.append(line)
        elif depth < timing_depth:
            timing_depth = 0
        if in_pin and depth <= pin_depth:
            in_pin = False
    if removed == 0:
        print(f"error: {sys.argv[1]} has no timing group under pin mesh_req_valid")
        return 1

    Path(sys.argv[2]).parent.mkdir(parents=True, exist_ok=True)
    Path(sys.argv[2]).write_text("".join(kept))
    print(f"damaged copy written to {sys.argv[2]}, {removed} timing groups removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
