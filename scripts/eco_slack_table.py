"""Slack of the layout before and after the fill-order ECO, in every mode at both corners: the
whole block and the paths through the pins that the change moves. Fails on a missing session or
an unparsed line."""

import argparse
import sys
from pathlib import Path

MODES = ("func", "mbist", "shift")
CORNERS = ("ss", "ff")


def read(path):
    if not path.is_file():
        raise SystemExit(f"FAIL missing session {path}")
    values = {}
    for line in path.read_text().splitlines():
        parts = line.split()
        if len(parts) != 3 or parts[0] not in ("block", "change") or parts[1] not in ("setup", "hold"):
            raise SystemExit(f"FAIL {path}: unparsed line '{line}'")
        values[(parts[0], parts[1])] = parts[2]
    if len(values) != 4:
        raise SystemExit(f"FAIL {path}: {len(values)} of 4 figures")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path)
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    rows = []
    failed = []
    for mode in MODES:
        for corner in CORNERS:
            before = read(args.folder / "before" / f"{mode}_{corner}.txt")
            after = read(args.folder / "after" / f"{mode}_{corner}.txt")
            for scope in ("block", "change"):
                for check in ("setup", "hold"):
                    b, a = before[(scope, check)], after[(scope, check)]
                    rows.append((mode, corner, scope, check, b, a))
                    if scope == "block" and a == "none":
                        failed.append(f"{mode} {corner}: no {check} path in the block after the ECO")
                    elif a != "none" and float(a) < 0:
                        failed.append(f"{mode} {corner}: {scope} {check} slack {a} ps is negative")
    lines = ["Slack before and after the fill-order ECO (ps; scripts/eco_slack_table.py)", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - mode", "     - corner", "     - paths", "     - check", "     - before", "     - after"]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {item}" for item in row[1:])
    args.output.write_text("\n".join(lines) + "\n")
    width = "{:<6} {:<6} {:<7} {:<6} {:>9} {:>9}"
    print(width.format("mode", "corner", "paths", "check", "before", "after"))
    for row in rows:
        print(width.format(*row))
    for failure in failed:
        print(f"FAIL {failure}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
