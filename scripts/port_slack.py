#!/usr/bin/env python3
"""Table of the worst setup slack at SS and hold slack at FF of each interface's port paths, in each mode."""

import argparse
import sys
from pathlib import Path

from pin_order import INTERFACES, group_of, table

MODES = ["func", "mbist", "shift"]
CHECKS = [("setup", "ss", "max"), ("hold", "ff", "min")]
DIRECTIONS = [("input", "in"), ("output", "out")]

# Static mode pins, held by case analysis in every sign-off mode
MODE_PINS = {"scan_mode", "scan_en", "mbist_en"}

# Port paths that have no timed path, by interface, direction, mode and check, with the reason.
# rst_n is the only input of its group, and the constraints make it a false path for hold in
# every mode, since its synchronizer settles an edge that comes near the clock.
RESET_HOLD = "rst_n is a false path for hold"
UNTIMED = {("core clock and reset", "input", mode, "hold"): RESET_HOLD for mode in MODES}


class ReadError(Exception):
    pass


def read_session(path, side):
    slacks = {}
    if not path.is_file():
        raise ReadError(f"{path}: missing")
    for number, text in enumerate(path.read_text().splitlines(), 1):
        words = text.split()
        if len(words) != 4 or words[1] not in ("input", "output") or words[2] != side:
            raise ReadError(f"{path}:{number}: not 'port input|output {side} slack': {text}")
        if words[0] in slacks:
            raise ReadError(f"{path}:{number}: {words[0]} is listed twice")
        try:
            slack = None if words[3] == "none" else float(words[3])
        except ValueError:
            raise ReadError(f"{path}:{number}: slack is not a number: {text}")
        slacks[words[0]] = (words[1], slack)
    if not slacks:
        raise ReadError(f"{path}: no ports")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sessions", help="folder of the timing sessions' files, MODE_CORNER.txt")
    parser.add_argument("--title", required=True, help="layout named in the table's title")
    parser.add_argument("--output", required=True, help="reStructuredText table to write")
    arguments = parser.parse_args()

    faults = []
    try:
        sessions = {}
        for mode in MODES:
            for check, corner, side in CHECKS:
                sessions[mode, check] = read_session(Path(arguments.sessions) / f"{mode}_{corner}.txt", side)
    except (ReadError, OSError) as error:
        print(f"error: {error}")
        print("PORT SLACK FAIL")
        return 1
    ports = {key: set(slacks) for key, slacks in sessions.items()}
    reference = ports["func", "setup"]
    for key, names in ports.items():
        if names != reference:
            faults.append(f"the {key[0]} {key[1]} session lists other ports: {sorted(names ^ reference)[:5]}")

    members = {}
    for name in sorted(reference):
        if name in MODE_PINS:
            continue
        interface = group_of(name, INTERFACES)
        if interface is None:
            faults.append(f"port {name} belongs to no interface")
            continue
        direction = sessions["func", "setup"][name][0]
        members.setdefault((interface, direction), []).append(name)

    rows = []
    for interface, _ in INTERFACES:
        for direction, short in DIRECTIONS:
            names = members.get((interface, direction))
            if not names:
                continue
            row = [f"{interface}, {short}", str(len(names))]
            for mode in MODES:
                for check, _, _ in CHECKS:
                    timed = [(sessions[mode, check][name][1], name) for name in names
                             if sessions[mode, check][name][1] is not None]
                    key = (interface, direction, mode, check)
                    if not timed:
                        row.append("none")
                        if key not in UNTIMED:
                            faults.append(f"{interface} {direction}s have no timed {check} path in {mode} mode")
                        continue
                    slack, name = min(timed)
                    row.append(f"{slack:+.1f}")
                    print(f"{interface}, {direction}s, {mode} {check}: {slack:+.1f} ps at {name}")
                    if key in UNTIMED:
                        faults.append(f"{interface} {direction}s have a timed {check} path in {mode} mode, "
                                      f"which is listed as untimed because {UNTIMED[key]}")
            rows.append(row)

    columns = ["Interface", "Ports"] + [f"{mode} {check} (ps)" for mode in MODES for check, _, _ in CHECKS]
    text = "\n".join(table(f"Worst port slack, {arguments.title}", columns, rows)) + "\n"
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text(text)
    print(text)
    for fault in faults:
        print(f"error: {fault}")
    if faults:
        print("PORT SLACK FAIL")
        return 1
    print(f"PORT SLACK PASS: {len(rows)} port groups in {len(MODES)} modes, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
