#!/usr/bin/env python3
"""Hold clock insertion delay and skew, over flops and macro clock pins, to the specification's limits."""

import argparse
import sys
from collections import defaultdict

from layout_files import ReadError, read_used_spares

INSERTION_LIMIT_PS = 350.0
SKEW_LIMIT_PS = 80.0
MACRO_CLOCK_PINS = 16


def read_reports(paths):
    """Rows (corner, pin, kind, clock, late, early) of clock_report.tcl's files; late and early None when missing."""
    rows = []
    for path in paths:
        corner = None
        with open(path) as report:
            for number, line in enumerate(report, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "corner" and len(words) == 2:
                    corner = words[1]
                elif words[0] == "unit":
                    if words[1:] != ["ps"]:
                        raise ValueError(f"{path}:{number}: unit {' '.join(words[1:])}, expected ps")
                elif len(words) == 5 and corner is not None:
                    pin, kind, clock, late, early = words
                    if kind not in ("flop", "macro"):
                        raise ValueError(f"{path}:{number}: kind {kind} is neither flop nor macro")
                    late = None if late == "-" else float(late)
                    early = None if early == "-" else float(early)
                    rows.append((corner, pin, kind, clock, late, early))
                else:
                    raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="files written by clock_report.tcl")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"], help="corners that must be present")
    parser.add_argument("--used-spares", help="spares that an ECO wired in; their flops are clock sinks")
    arguments = parser.parse_args()

    try:
        rows = read_reports(arguments.reports)
        used = read_used_spares(arguments.used_spares) if arguments.used_spares else {}
    except (OSError, ValueError, ReadError) as error:
        print(f"VIOLATION input: cannot check: {error}")
        print("CLOCK CHECK FAIL")
        return 1

    violations = []
    groups = defaultdict(list)
    macro_pins = defaultdict(set)
    unclocked = defaultdict(list)
    spares = defaultdict(int)
    for corner, pin, kind, clock, late, early in rows:
        # Spare flops (spare_*) have their clock tied low, unless an ECO used them
        if pin.startswith("spare_") and pin.rsplit("/", 1)[0] not in used:
            spares[corner] += 1
            continue
        if late is None or clock == "none":
            unclocked[corner].append(pin)
            continue
        groups[(corner, clock)].append((late, pin, kind))
        if kind == "macro":
            macro_pins[corner].add(pin)

    for corner, count in sorted(spares.items()):
        print(f"{corner}: {count} spare flop clock pins (spare_*) left out")
    for corner, pins in sorted(unclocked.items()):
        violations.append(f"unclocked: {len(pins)} pins have no clock arrival at {corner}, e.g. {pins[0]}")
    for corner in arguments.corners:
        if not any(key[0] == corner for key in groups):
            violations.append(f"input: no clocked pins at corner {corner}")
        if len(macro_pins[corner]) != MACRO_CLOCK_PINS:
            violations.append(f"input: {len(macro_pins[corner])} macro clock pins at {corner}, the design has {MACRO_CLOCK_PINS}")

    # Skew is the spread of the late arrivals of one clock at one corner
    for (corner, clock), sinks in sorted(groups.items()):
        sinks.sort()
        earliest_late, earliest_pin, _ = sinks[0]
        latest_late, latest_pin, latest_kind = sinks[-1]
        flops = sum(1 for sink in sinks if sink[2] == "flop")
        macros = len(sinks) - flops
        skew = latest_late - earliest_late
        print(f"{corner} {clock}: {flops} flops, {macros} macro pins, insertion {latest_late:.1f} ps at {latest_pin}, "
              f"skew {skew:.1f} ps (earliest {earliest_late:.1f} ps at {earliest_pin})")
        if latest_late > INSERTION_LIMIT_PS:
            late_pins = sum(1 for sink in sinks if sink[0] > INSERTION_LIMIT_PS)
            violations.append(f"insertion: {corner} {clock} reaches {latest_late:.1f} ps at {latest_pin} ({latest_kind}), "
                              f"limit {INSERTION_LIMIT_PS:.0f} ps; {late_pins} pins over")
        if skew > SKEW_LIMIT_PS:
            violations.append(f"skew: {corner} {clock} has {skew:.1f} ps from {earliest_pin} to {latest_pin}, limit {SKEW_LIMIT_PS:.0f} ps")

    for violation in violations:
        print(f"VIOLATION {violation}")
    if violations:
        print(f"CLOCK CHECK FAIL: {len(violations)} violations")
        return 1
    print("CLOCK CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
