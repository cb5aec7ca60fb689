#!/usr/bin/env python3
"""Hold each macro's clock edges in the workload run to its accesses, from the macro clock monitor's log."""

import argparse
import re
import sys
from pathlib import Path

MACROS = [f"g_bank[{bank}].g_row[{row}].u_row.u_ram{width}"
          for bank in range(2) for row in range(4) for width in (128, 64)]
PREFIX = "MACRO CLOCK "
RUN = re.compile(r"MACRO CLOCK run cycles (\d+) judged (\d+) from (\d+)")
MACRO = re.compile(r"MACRO CLOCK (\S+) edges (\d+) accesses (\d+) missed (\d+) extra (\d+) unknown (\d+)")
FIGURE_CYCLES = re.compile(r"FIGURE cycles (\d+)")
ERROR = re.compile(r"\berror\b", re.I)


def read_status(path):
    """The simulator's exit status as the make file recorded it."""
    text = Path(path).read_text().strip()
    if not re.fullmatch(r"\d+", text):
        raise ValueError(f"{path}: '{text}' is no exit status")
    return int(text)


def read_log(path):
    """The monitor's run line and macro rows, the bench's verdicts, error lines and problems met on the way."""
    run = None
    rows = {}
    errors = []
    verdicts = []
    workload = False
    bench_cycles = None
    problems = []
    for number, line in enumerate(Path(path).read_text(errors="replace").splitlines(), 1):
        line = line.strip()
        if ERROR.search(line):
            errors.append(f"{path}:{number}: {line}")
        if line in ("BENCH PASS", "BENCH FAIL"):
            verdicts.append(line)
        elif line.startswith("run workload:"):
            workload = True
        elif match := FIGURE_CYCLES.fullmatch(line):
            bench_cycles = int(match.group(1))
        elif line.startswith(PREFIX):
            if match := RUN.fullmatch(line):
                if run is not None:
                    problems.append(f"{path}:{number}: a second run line")
                run = tuple(int(value) for value in match.groups())
            elif match := MACRO.fullmatch(line):
                name = match.group(1)
                if name in rows:
                    problems.append(f"{path}:{number}: {name} reported twice")
                rows[name] = tuple(int(value) for value in match.groups()[1:])
            else:
                problems.append(f"{path}:{number}: cannot read '{line}'")
    return run, rows, verdicts, workload, bench_cycles, errors, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="the workload run's log, with the monitor's report")
    parser.add_argument("--status", required=True, help="file holding the simulator's exit status")
    arguments = parser.parse_args()

    problems = []
    try:
        status = read_status(arguments.status)
        if status != 0:
            problems.append(f"the simulation exited {status}")
    except (OSError, ValueError) as error:
        problems.append(f"no exit status: {error}")
    try:
        run, rows, verdicts, workload, bench_cycles, errors, log_problems = read_log(arguments.log)
    except OSError as error:
        print(f"{arguments.log}: missing ({error.strerror})")
        print("MACRO ACTIVITY FAIL")
        return 1
    problems += log_problems
    if errors:
        problems.append(f"{len(errors)} error lines in the log, the first {errors[0]}")

    # bench verdict
    if verdicts == ["BENCH PASS"]:
        print("the bench passed the workload run")
    elif not verdicts:
        problems.append("the bench gave no verdict: the run did not complete")
    else:
        problems.append(f"the bench's verdict: {', '.join(verdicts)}")
    if not workload:
        problems.append("no 'run workload:' line: the run was not the workload")

    # counting window
    if run is None:
        problems.append("no run line from the monitor")
        cycles, judged, first = 0, 0, 0
    else:
        cycles, judged, first = run
        if bench_cycles is not None and bench_cycles != cycles:
            problems.append(f"the monitor saw {cycles} cycles, the bench {bench_cycles}")
        if judged == 0:
            problems.append("no cycle counted: a chip enable stayed unknown")
        else:
            print(f"workload run of {cycles} cycles, {judged} counted from cycle {first}, "
                  "once every chip enable was known")

    # table
    width = max(len(name) for name in MACROS)
    print(f"{'macro':<{width}}  {'edges':>8}  {'accesses':>8}  {'cycles':>8}  result")
    mismatched = 0
    total_edges = 0
    total_accesses = 0
    for name in MACROS:
        if name not in rows:
            print(f"{name:<{width}}  {'-':>8}  {'-':>8}  {'-':>8}  not reported")
            problems.append(f"{name}: not reported")
            continue
        edges, accesses, missed, extra, unknown = rows[name]
        total_edges += edges
        total_accesses += accesses
        faults = []
        if missed:
            faults.append(f"{missed} accesses without an edge")
        if extra:
            faults.append(f"{extra} edges without an access")
        if unknown:
            faults.append(f"{unknown} unknown clock or chip-enable values")
        if edges != accesses and not faults:
            faults.append("edges and accesses differ")
        if faults:
            mismatched += 1
            problems.append(f"{name}: {', '.join(faults)}")
        print(f"{name:<{width}}  {edges:>8}  {accesses:>8}  {judged:>8}  {'; '.join(faults) if faults else 'ok'}")
    for name in sorted(set(rows) - set(MACROS)):
        problems.append(f"{name}: not a macro of the block")
    print(f"{'all':<{width}}  {total_edges:>8}  {total_accesses:>8}  {judged * len(MACROS):>8}")

    if rows and total_accesses == 0:
        problems.append("no macro was accessed")
    if mismatched:
        problems.append(f"macros whose edges do not match their accesses: {mismatched} of {len(MACROS)}")

    for problem in problems:
        print(f"VIOLATION {problem}")
    if problems:
        print("MACRO ACTIVITY FAIL")
        return 1
    print(f"MACRO ACTIVITY PASS: every one of the {len(MACROS)} macros clocked in exactly the cycles that access it, "
          f"{total_edges} edges in {judged} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
