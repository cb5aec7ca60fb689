#!/usr/bin/env python3
"""Copy a mode's written constraints with one fault: port mesh_req_valid misspelt mesh_req_vaild."""

import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        print("usage: damage_view_sdc.py SDC DAMAGED_SDC")
        return 1
    text = Path(sys.argv[1]).read_text()

    if "[get_ports {mesh_req_valid}]" not in text:
        print(f"error: {sys.argv[1]} names no port mesh_req_valid")
        return 1
    text = text.replace("[get_ports {mesh_req_valid}]", "[get_ports {mesh_req_vaild}]")

    Path(sys.argv[2]).parent.mkdir(parents=True, exist_ok=True)
    Path(sys.argv[2]).write_text(text)
    print(f"damaged copy written to {sys.argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
