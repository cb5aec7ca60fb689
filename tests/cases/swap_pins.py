#!/usr/bin/env python3
"""Copy the floorplan's pin report and a placed DEF with the places of two pins exchanged."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--swap", nargs=2, default=["dc_cmd_data[3]", "dc_cmd_data[4]"], help="two pins")
    parser.add_argument("pins")
    parser.add_argument("def_file")
    parser.add_argument("swapped_pins")
    parser.add_argument("swapped_def")
    arguments = parser.parse_args()
    first, second = arguments.swap

    lines = Path(arguments.pins).read_text().splitlines()
    places = {}
    for line in lines:
        words = line.split()
        if len(words) == 4 and words[1] in (first, second):
            places[words[1]] = (words[2], words[3])
    if len(places) != 2:
        print(f"error: {arguments.pins} does not list both {first} and {second}")
        return 1
    other = {first: second, second: first}
    swapped = []
    for line in lines:
        words = line.split()
        if len(words) == 4 and words[1] in other:
            x, y = places[other[words[1]]]
            line = f"{words[0]:<5} {words[1]:<24} {float(x):8.3f} {float(y):8.3f}"
        swapped.append(line)

    text = Path(arguments.def_file).read_text()
    patterns = {name: re.compile(rf"^(\s*- {re.escape(name)} \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+ -?\d+)( \) \w+ ;)",
                                 re.M | re.S) for name in (first, second)}
    found = {name: pattern.search(text) for name, pattern in patterns.items()}
    if not all(found.values()):
        print(f"error: {arguments.def_file} does not place both {first} and {second}")
        return 1
    for name, pattern in patterns.items():
        text = pattern.sub(lambda match: f"{match.group(1)}{found[other[name]].group(2)}{match.group(3)}", text, count=1)

    for path, content in ((arguments.swapped_pins, "\n".join(swapped) + "\n"), (arguments.swapped_def, text)):
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_text(content)
    print(f"{first} and {second} exchanged in {arguments.swapped_pins} and {arguments.swapped_def}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
