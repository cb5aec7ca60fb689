#!/usr/bin/env python3
"""Copy a netlist with one 256x64 macro instance replaced by the model with a stuck bit."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instance", default="g_bank[1].g_row[2].u_row.u_ram64",
                        help="macro instance that gets the stuck bit (macro 13 in the register map)")
    parser.add_argument("netlist")
    parser.add_argument("damaged")
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    pattern = re.compile(rf"^(\s*)fakeram_256x64(\s+\\{re.escape(arguments.instance)}\s)", re.M)
    text, count = pattern.subn(r"\1fakeram_256x64_stuck\2", text)
    if count != 1:
        print(f"error: {arguments.netlist} has {count} 256x64 macros named {arguments.instance}")
        return 1

    Path(arguments.damaged).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.damaged).write_text(text)
    print(f"{arguments.instance} has a stuck bit in {arguments.damaged}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
