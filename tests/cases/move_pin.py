#!/usr/bin/env python3
"""Copy the floorplan's pin report and a placed DEF with one pin moved 1 um past the last pin of its edge."""

import argparse
import re
import sys
from pathlib import Path

ALONG_X = ("north", "south")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pin", default="mesh_req_valid", help="pin to move")
    parser.add_argument("pins")
    parser.add_argument("def_file")
    parser.add_argument("moved_pins")
    parser.add_argument("moved_def")
    arguments = parser.parse_args()

    lines = Path(arguments.pins).read_text().splitlines()
    rows = [line.split() for line in lines]
    target = [row for row in rows if len(row) == 4 and row[1] == arguments.pin]
    if len(target) != 1:
        print(f"error: {arguments.pins} lists {arguments.pin} {len(target)} times")
        return 1
    edge = target[0][0]
    axis = 2 if edge in ALONG_X else 3
    positions = [float(row[axis]) for row in rows if len(row) == 4 and row[0] == edge]
    new_position = max(positions) + 1.0

    moved = []
    for line, row in zip(lines, rows):
        if len(row) == 4 and row[1] == arguments.pin:
            row[axis] = f"{new_position:.3f}"
            line = f"{row[0]:<5} {row[1]:<24} {float(row[2]):8.3f} {float(row[3]):8.3f}"
        moved.append(line)

    text = Path(arguments.def_file).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        print(f"error: {arguments.def_file} has no UNITS line")
        return 1
    placement = re.compile(rf"^(\s*- {re.escape(arguments.pin)} \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) \w+ ;)",
                           re.M | re.S)
    value = round(new_position * int(units.group(1)))

    def move(match):
        x, y = (value, match.group(3)) if edge in ALONG_X else (match.group(2), value)
        return f"{match.group(1)}{x} {y}{match.group(4)}"

    text, count = placement.subn(move, text, count=1)
    if count != 1:
        print(f"error: {arguments.def_file} places no pin {arguments.pin}")
        return 1

    for path, content in ((arguments.moved_pins, "\n".join(moved) + "\n"), (arguments.moved_def, text)):
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_text(content)
    print(f"{arguments.pin} moved to {new_position:.3f} um on the {edge} edge in {arguments.moved_pins} and {arguments.moved_def}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
