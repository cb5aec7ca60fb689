#!/usr/bin/env python3
"""Hold each macro's clock lead over its input flops at FF, measured on the routed layout, to a floor and to the clock stage's estimate."""

import argparse
import sys
from pathlib import Path

MACROS = 16


def read_lines(path, problems):
    """Numbered words of a file's lines, without blank and comment lines; None when it cannot be read."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        problems.append(f"input: cannot read {path}: {error.strerror}")
        return None
    return [(number, line.split()) for number, line in enumerate(text.splitlines(), 1)
            if line.split() and not line.lstrip().startswith("#")]


def add_row(rows, path, number, name, flops, lead, problems):
    name = name.replace("\\", "")
    if name in rows:
        problems.append(f"input: {path}:{number}: {name} a second time")
    rows[name] = (flops, lead)


def read_estimate(path, problems):
    """Macro -> (input flops, lead at FF) from the clock stage's macro_clocks.rpt."""
    lines = read_lines(path, problems)
    if lines is None:
        return None
    rows = {}
    for number, words in lines:
        try:
            if len(words) != 8:
                raise ValueError
            flops = int(words[1])
            figures = [float(word) for word in words[2:]]
        except ValueError:
            problems.append(f"input: {path}:{number}: cannot parse '{' '.join(words)}'")
            continue
        add_row(rows, path, number, words[0], flops, figures[4], problems)
    return rows


def read_routed(path, problems):
    """Macro -> (input flops, lead) from a macro_lead.tcl report at FF; the lead is None without input flops."""
    lines = read_lines(path, problems)
    if lines is None:
        return None
    rows = {}
    corner = None
    for number, words in lines:
        if words[0] == "corner" and len(words) == 2:
            corner = words[1]
            continue
        if words[0] == "unit" and words[1:] == ["ps"]:
            continue
        try:
            if len(words) != 8 or corner is None:
                raise ValueError
            flops = int(words[1])
            mean, low, high, macro, _, lead = [None if word == "-" else float(word) for word in words[2:]]
            # the flop figures and the lead are '-' exactly when there are no input flops
            if macro is None or any((value is None) != (flops == 0) for value in (mean, low, high, lead)):
                raise ValueError
        except ValueError:
            problems.append(f"input: {path}:{number}: cannot parse '{' '.join(words)}'")
            continue
        add_row(rows, path, number, words[0], flops, lead, problems)
    if corner != "ff":
        problems.append(f"input: {path} is at corner {corner}, not ff")
    return rows


def figure(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--estimate", required=True, help="the clock stage's macro_clocks.rpt")
    parser.add_argument("--routed", required=True, help="macro_lead.tcl's report at FF with the flow's SPEF")
    parser.add_argument("--signoff", help="macro_lead.tcl's report at FF with the sign-off extraction")
    parser.add_argument("--min-lead", type=float, required=True, help="lowest routed lead in ps")
    parser.add_argument("--max-difference", type=float, required=True, help="largest routed lead less estimate, either way, in ps")
    arguments = parser.parse_args()

    violations = []
    estimate = read_estimate(arguments.estimate, violations)
    routed = {"flow SPEF": read_routed(arguments.routed, violations)}
    if arguments.signoff:
        routed["sign-off SPEF"] = read_routed(arguments.signoff, violations)
    # the limits hold on the sign-off extraction where it is given
    judged = "sign-off SPEF" if arguments.signoff else "flow SPEF"

    # macros and their input flops in each file
    files = {"estimate": estimate, **routed}
    for label, rows in files.items():
        if rows is None:
            continue
        if len(rows) != MACROS:
            violations.append(f"count: the {label} report has {len(rows)} macros, the design has {MACROS}")
        for name, (flops, _) in sorted(rows.items()):
            if flops == 0:
                violations.append(f"flops: {name} has no input flops in the {label} report")
    if estimate is not None:
        for label, rows in routed.items():
            if rows is None:
                continue
            for name in sorted(set(estimate) - set(rows)):
                violations.append(f"macros: {name} is in the estimate but not in the {label} report")
            for name in sorted(set(rows) - set(estimate)):
                violations.append(f"macros: {name} is in the {label} report but not in the estimate")
            for name in sorted(set(rows) & set(estimate)):
                if 0 < rows[name][0] != estimate[name][0]:
                    violations.append(f"flops: {name} has {rows[name][0]} input flops in the {label} report, "
                                      f"{estimate[name][0]} in the estimate")

    # one row a macro: the estimate, then each routed lead and its difference from the estimate
    names = sorted(set().union(*(rows for rows in files.values() if rows is not None)))
    columns = {"estimate": []}
    for label in routed:
        columns[label] = []
        columns[f"{label} less estimate"] = []
    print(f"macro lead at FF in ps: routed against the clock stage's estimate; limits on the {judged}: "
          f"at least {arguments.min_lead:g} ps, within {arguments.max_difference:g} ps of the estimate")
    heads = ["estimate", *(head for label in routed for head in (label.split()[0], "diff"))]
    print(f"{'macro':<36} {'flops':>5} " + " ".join(f"{head:>9}" for head in heads))
    for name in names:
        flops = next((rows[name][0] for rows in files.values() if rows and name in rows), 0)
        expected = estimate[name][1] if estimate and name in estimate else None
        cells = [expected]
        columns["estimate"].append(expected)
        for label, rows in routed.items():
            lead = rows[name][1] if rows and name in rows else None
            difference = None if lead is None or expected is None else lead - expected
            cells += [lead, difference]
            columns[label].append(lead)
            columns[f"{label} less estimate"].append(difference)
            if label != judged:
                continue
            if lead is not None and lead < arguments.min_lead:
                violations.append(f"lead: {name} leads its input flops by {lead:.1f} ps on the {label}, "
                                  f"below {arguments.min_lead:g} ps")
            if difference is not None and abs(difference) > arguments.max_difference:
                violations.append(f"difference: {name} leads by {lead:.1f} ps on the {label} against the estimate's "
                                  f"{expected:.1f} ps, {difference:+.1f} ps, limit {arguments.max_difference:g} ps")
        print(f"{name:<36} {flops:>5} " + " ".join(f"{figure(cell):>9}" for cell in cells))

    for label, values in columns.items():
        values = [value for value in values if value is not None]
        if values:
            print(f"{label}: min {min(values):.1f} mean {sum(values) / len(values):.1f} max {max(values):.1f} ps")

    for violation in violations:
        print(f"VIOLATION {violation}")
    if violations:
        print(f"MACRO LEAD CHECK FAIL: {len(violations)} violations")
        return 1
    print("MACRO LEAD CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
