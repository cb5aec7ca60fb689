#!/usr/bin/env python3
"""Copy a list of used spares without its first spare."""

import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        print("usage: drop_used_spare.py LIST DAMAGED_LIST")
        return 1
    lines = Path(sys.argv[1]).read_text().splitlines(keepends=True)
    entries = [index for index, line in enumerate(lines) if line.strip() and not line.lstrip().startswith("#")]
    if not entries:
        print(f"error: {sys.argv[1]} lists no spare")
        return 1
    dropped = lines.pop(entries[0]).split()[0]

    Path(sys.argv[2]).parent.mkdir(parents=True, exist_ok=True)
    Path(sys.argv[2]).write_text("".join(lines))
    print(f"{dropped} dropped, {len(entries) - 1} spares left in {sys.argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
