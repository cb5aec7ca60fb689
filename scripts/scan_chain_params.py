#!/usr/bin/env python3
"""Write the scan shift testbench's chain lengths, inversions and the netlist's scan flop count."""

import argparse
import re
import sys
from pathlib import Path

from layout_files import ReadError, read_used_spares

RECORD_LINE = re.compile(r"^chain\s+(\d+)\s+length\s+(\d+)\s+first\s+(\S+)\s+last\s+(\S+)\s+lockup\s+(\S+)\s*$")
SCAN_FLOP = re.compile(r"^\s*SDFH\w+_ASAP7_75t_\w+\s+(\S+)", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--record", required=True, help="stitch record, one line a chain")
    parser.add_argument("--netlist", required=True, help="netlist whose scan flops are counted")
    parser.add_argument("--out", required=True, help="SystemVerilog include to write")
    parser.add_argument("--used-spares", help="spares that an ECO wired in; their flops count as scan flops")
    arguments = parser.parse_args()

    lengths = {}
    for line in Path(arguments.record).read_text().splitlines():
        if not line.strip():
            continue
        match = RECORD_LINE.match(line)
        if not match:
            print(f"error: {arguments.record}: unreadable line '{line}'")
            return 1
        lengths[int(match.group(1))] = int(match.group(2))
    if not lengths or sorted(lengths) != list(range(len(lengths))):
        print(f"error: {arguments.record} does not number its chains from 0 without gaps")
        return 1

    # Spare flops (spare_*) have their inputs tied and are on no chain, until an ECO uses one
    try:
        used = read_used_spares(arguments.used_spares) if arguments.used_spares else {}
    except (ReadError, OSError) as error:
        print(f"error: {error}")
        return 1
    names = SCAN_FLOP.findall(Path(arguments.netlist).read_text())
    spares = sum(1 for name in names if name.startswith("spare_") and name not in used)
    flops = len(names) - spares
    count = len(lengths)
    ordered = [lengths[chain] for chain in range(count)]
    # Each scan flop passes on QN, so a chain of odd length inverts
    inverts = "".join("1" if ordered[chain] % 2 else "0" for chain in reversed(range(count)))

    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(
        f"localparam int CHAIN_COUNT = {count};\n"
        f"localparam int CHAIN_LENGTH [{count}] = '{{{', '.join(map(str, ordered))}}};\n"
        f"localparam bit [{count - 1}:0] CHAIN_INVERTS = {count}'b{inverts};\n"
        f"localparam int NETLIST_SCAN_FLOPS = {flops};\n")
    print(f"{count} chains of {min(ordered)} to {max(ordered)} flops, {sum(ordered)} in all; "
          f"{flops} scan flops in {arguments.netlist}, {spares} spare flops left out; written to {out}")
    if used:
        print(f"used spares: {len(used)} listed, {sum(1 for name in names if name in used)} of them flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
