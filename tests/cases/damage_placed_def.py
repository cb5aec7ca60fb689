#!/usr/bin/env python3
"""Copy a placed DEF with four faults: a macro turned S, mesh_req_valid on the south edge, one scan link cut, one scan enable cut."""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        print("usage: damage_placed_def.py PLACED_DEF DAMAGED_DEF")
        return 1
    text = Path(sys.argv[1]).read_text()

    macro = re.compile(r"^(\s*- \S+ fakeram_\w+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \)) F?N ;", re.M)
    pin = re.compile(r"^(\s*- mesh_req_valid \+ NET .*?\+ (?:FIXED|PLACED) \( -?\d+ )-?\d+( \) \w+ ;)", re.M | re.S)
    faults = [(macro, r"\1 S ;"), (pin, r"\g<1>0\2")]
    for pattern, replacement in faults:
        text, count = pattern.subn(replacement, text, count=1)
        if count != 1:
            print(f"error: {sys.argv[1]} has nothing that matches {pattern.pattern}")
            return 1

    # The links are cut at chained scan flops. Clock gates have an SE pin too, and spare flops
    # (spare_*) have theirs tied.
    flops = {name for name in re.findall(r"^\s*- (\S+) SDFH\w+", text, re.M) if not name.startswith("spare_")}
    for pin in ("SI", "SE"):
        link = next((match for match in re.finditer(rf" \( (\S+) {pin} \)", text) if match.group(1) in flops), None)
        if link is None:
            print(f"error: {sys.argv[1]} has no scan flop {pin} pin on a net")
            return 1
        text = text[:link.start()] + text[link.end():]

    Path(sys.argv[2]).parent.mkdir(parents=True, exist_ok=True)
    Path(sys.argv[2]).write_text(text)
    print(f"damaged copy written to {sys.argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
