#!/usr/bin/env python3
"""Five worst setup paths at SS and hold paths at FF in each mode of a sign-off output, with their class."""

import argparse
import re
import sys
from pathlib import Path

MODES = ["func", "mbist", "shift"]
CHECKS = [("setup", "SS", "max"), ("hold", "FF", "min")]
PATHS_PER_GROUP = 5
SHOWN = 5
LARGEST_STAGES = 3

# Report figures have four decimals, so required less arrival may differ from the slack by up to three roundings
ROUNDING_NS = 0.0002

# Places in the design, by instance and register name, first match wins
BANK = r"g_bank\[\d+\]\.u_bank\."
ROW = r"g_bank\[\d+\]\.g_row\[\d+\]\.u_row\."
PLACES = [
    ("macro", ROW + r"(u_ram(128|64)$|u_ram(128|64)_gate\b)"),
    ("collar", ROW + r"(bist_\w+|check_read|expect_read|u_collar_gate)\b"),
    ("macro input", ROW + r"(req_\w+|u_write_gate)\b"),
    ("read register", BANK + r"(read_word|u_read_gate)\b"),
    ("correction", BANK + r"(stage4_(set|syndrome|corrected|uncorrectable)|u_correct_gate)\b"),
    ("lookup set", BANK + r"(stage5_set|u_result_gate)\b"),
    ("lookup result", BANK + r"stage5_result\b"),
    ("forward select", BANK + r"stage4_forward\b"),
    ("write-back", BANK + r"(stage6_(set|index|valid)|history[12]_\w+|u_stage6_gate|u_history[12]_gate)\b"),
    ("issue", BANK + r"(stage[1-5]_(pass|valid|array)|inflight|clearing|clear_index|entry_wait|stage6_(entry|slot))\b"),
    ("queue", r"(g_bank\[\d+\]\.u_miss_queue|u_ingress|u_victim|u_cmd)\."),
    ("registers", r"u_regs\."),
    ("engine", r"u_mbist\."),
    ("reset synchronizer", r"(u_core_reset|u_axi_reset)\."),
    ("mode synchronizer", r"u_bist_sync\."),
    ("lockup", r"scan_lockup_\d+$"),
]

SCAN_PORTS = {"scan_in", "scan_en", "scan_out"}
SCAN_PINS = {"SI", "SE"}

# Lines of the report that carry a figure but no pin
LAUNCH_LABELS = {"clock source latency", "input external delay", "clock network delay (propagated)",
                 "clock network delay (ideal)"}
CAPTURE_LABELS = {"clock source latency", "clock uncertainty", "clock reconvergence pessimism", "library setup time",
                  "library hold time", "max_delay", "min_delay", "output external delay",
                  "clock network delay (propagated)", "clock network delay (ideal)", "time borrowed from endpoint"}
CLOCK_EDGE = re.compile(r"clock \S+ \((rise|fall) edge\)$")
PIN = re.compile(r"\S+ \(\S+\)$")
SHORT_LABELS = {"clock uncertainty": "uncertainty", "clock reconvergence pessimism": "pessimism",
                "library setup time": "setup", "library hold time": "hold", "output external delay": "output delay",
                "max_delay": "max delay", "min_delay": "min delay", "time borrowed from endpoint": "borrowed"}


class PathError(Exception):
    pass


def place(name):
    for label, pattern in PLACES:
        if re.match(pattern, name):
            return label
    return None


def port_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def classify(path):
    """Class of a path from its start and end points, or None when no rule matches."""
    start, end = path["start"], path["end"]
    start_place = place(start) if path["start_kind"] == "cell" else None
    end_place = place(end) if path["end_kind"] == "cell" else None

    # scan: into a scan pin, through the lockup latch, or from and to the scan ports
    if path["end_pin"] in SCAN_PINS or "lockup" in (start_place, end_place):
        return "scan"
    if path["start_kind"] == "input" and port_name(start) in SCAN_PORTS:
        return "scan"
    if path["end_kind"] == "output" and port_name(end) in SCAN_PORTS:
        return "scan"

    if path["start_kind"] == "input" or path["end_kind"] == "output":
        return "port"
    if start_place is None or end_place is None:
        return None

    # reset: from the reset synchronizers, and from the BIST-mode synchronizer into the logic that it holds
    if start_place == "reset synchronizer":
        return "reset"
    if "collar" in (start_place, end_place) or (start_place == "mode synchronizer" and end_place == "macro"):
        return "BIST collar"
    if start_place == "mode synchronizer":
        return "BIST engine" if end_place in ("engine", "registers", "mode synchronizer") else "reset"
    if end_place == "read register" or start_place == "macro":
        return "read path"

    # write-back and forwarding: into the macro input flops and macros, the write-back and history flops,
    # and the forwarding select and sources ahead of the lookup
    if end_place in ("macro input", "macro", "write-back", "forward select"):
        return "write-back and forwarding"
    if start_place in ("macro input", "write-back", "forward select"):
        return "write-back and forwarding"
    if start_place == "lookup set" and end_place in ("lookup set", "lookup result"):
        return "write-back and forwarding"

    if end_place in ("correction", "lookup set", "lookup result") or start_place in ("read register", "correction"):
        return "correction and compare"
    if "engine" in (start_place, end_place) or end_place == "mode synchronizer":
        return "BIST engine"
    if "registers" in (start_place, end_place):
        return "AXI4-Lite and registers"
    if start_place in ("queue", "issue", "lookup set", "lookup result") or end_place in ("queue", "issue"):
        return "queue logic"
    return None


def split_line(text):
    """Numbers, edge mark and description of one table line."""
    words = text.split()
    numbers = []
    while words:
        try:
            numbers.append(float(words[0]))
        except ValueError:
            break
        words.pop(0)
    edge = None
    if words and words[0] in ("^", "v"):
        edge = words.pop(0)
    return numbers, edge, " ".join(words)


def point_kind(text):
    if text.startswith("input port"):
        return "input"
    if text.startswith("output port"):
        return "output"
    if text.startswith("internal path"):
        return "internal"
    return "cell"


def read_point(lines, index, label):
    """Name and kind of a Startpoint or Endpoint header, which may wrap onto a second line."""
    match = re.match(rf"{label}: (\S+)(?: \((.*)\))?$", lines[index])
    if not match:
        raise PathError(f"no {label.lower()} line")
    name, kind = match.group(1), match.group(2)
    if kind is None:
        follow = re.match(r"^\s+\((.*)\)$", lines[index + 1]) if index + 1 < len(lines) else None
        if not follow:
            raise PathError(f"{label.lower()} {name} has no kind")
        return name, point_kind(follow.group(1)), index + 2
    return name, point_kind(kind), index + 1


def parse_table(lines, path):
    """Launch, data and capture figures of one path's table."""
    arrival_index = next((i for i, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
    if arrival_index is None:
        raise PathError("no data arrival time")
    required_index = next((i for i, line in enumerate(lines) if i > arrival_index
                           and line.strip().endswith("data required time")), None)
    if required_index is None:
        raise PathError("no data required time")
    slack_line = next((line for line in lines[required_index:] if re.search(r"slack \((MET|VIOLATED)\)$", line)), None)
    if slack_line is None:
        raise PathError("no slack line")

    # A pin line has fanout, capacitance, slew, delay and time, or the last three; a label line delay and time
    rows = []
    for line in lines[:arrival_index]:
        numbers, edge, description = split_line(line)
        pin_line = len(numbers) in (3, 5) and PIN.match(description)
        if not pin_line and not (len(numbers) == 2 and description):
            raise PathError(f"cannot read line '{line.strip()}'")
        rows.append((numbers, edge, description))
    arrival = split_line(lines[arrival_index])[0]
    required = split_line(lines[required_index])[0]
    slack = split_line(slack_line)[0]
    if len(arrival) != 1 or len(required) != 1 or len(slack) != 1:
        raise PathError("cannot read the arrival, required or slack figure")
    path["arrival"], path["required"], path["slack"] = arrival[0], required[0], slack[0]
    expected = path["required"] - path["arrival"] if path["type"] == "max" else path["arrival"] - path["required"]
    if abs(expected - path["slack"]) > ROUNDING_NS:
        raise PathError(f"slack {path['slack']:.4f} does not match required {path['required']:.4f} "
                        f"and arrival {path['arrival']:.4f}")

    # launch clock: up to the input delay of a port, or to the clock pin of the start register
    path["input_delay"] = 0.0
    if path["start_kind"] == "input":
        boundary = next((i for i, row in enumerate(rows) if row[2] == "input external delay"), None)
        if boundary is None:
            raise PathError(f"input {path['start']} has no input external delay")
        path["input_delay"] = rows[boundary][0][-2]
        path["launch_clock"] = rows[boundary - 1][0][-1] if boundary > 0 else 0.0
    else:
        boundary = next((i for i, row in enumerate(rows)
                         if len(row[0]) >= 3 and row[2].startswith(path["start"] + "/")), None)
        if boundary is None:
            raise PathError(f"no clock pin of start {path['start']}")
        path["launch_clock"] = rows[boundary][0][-1]
    for numbers, _, description in rows[:boundary]:
        if len(numbers) < 3 and description not in LAUNCH_LABELS and not CLOCK_EDGE.match(description):
            raise PathError(f"unknown launch line '{description}'")

    # data path: one line a stage, each with the wire into it; the last line is the endpoint pin
    data = rows[boundary + 1:]
    if not data:
        raise PathError("no data path")
    for numbers, _, description in data:
        if len(numbers) < 3:
            raise PathError(f"unknown data line '{description}'")
    last = data[-1][2].split(" ")[0]
    if path["end_kind"] == "output":
        if data[-1][2] != f"{path['end']} (out)":
            raise PathError(f"data path ends at {last}, not at output {path['end']}")
        path["end_pin"] = None
    elif last == path["end"]:
        path["end_pin"] = None
    elif last.startswith(path["end"] + "/"):
        path["end_pin"] = last[len(path["end"]) + 1:]
    else:
        raise PathError(f"data path ends at {last}, not at {path['end']}")
    path["last_wire"] = data[-1][0][-2]
    path["stages"] = [(numbers[-2], description) for numbers, _, description in data[:-1]]
    path["data_delay"] = path["arrival"] - path["launch_clock"] - path["input_delay"]

    # capture clock and the terms that make the required time
    path["capture_clock"] = None
    path["terms"] = []
    for line in lines[arrival_index + 1:required_index]:
        if not line.strip():
            continue
        numbers, _, description = split_line(line)
        if len(numbers) in (3, 5) and PIN.match(description):
            if description.startswith(path["end"] + "/"):
                path["capture_clock"] = numbers[-1]
        elif len(numbers) == 2 and CLOCK_EDGE.match(description):
            continue
        elif len(numbers) == 2 and description in CAPTURE_LABELS:
            if description in SHORT_LABELS:
                path["terms"].append((SHORT_LABELS[description], numbers[0]))
        else:
            raise PathError(f"cannot read capture line '{line.strip()}'")
    if path["end_kind"] == "cell" and path["capture_clock"] is None \
            and not any(label in ("max delay", "min delay") for label, _ in path["terms"]):
        raise PathError(f"no capture clock pin of end {path['end']}")


def parse_path(lines):
    """One path from its Startpoint line; the group is set as soon as it is read, even if the rest fails."""
    path = {"group": None}
    try:
        path["start"], path["start_kind"], index = read_point(lines, 0, "Startpoint")
        path["end"], path["end_kind"], index = read_point(lines, index, "Endpoint")
        for label, key in (("Path Group", "group"), ("Path Type", "type")):
            match = re.match(rf"{label}: (.+)$", lines[index]) if index < len(lines) else None
            if not match:
                raise PathError(f"no {label} line")
            path[key] = match.group(1)
            index += 1
        header = next((i for i in range(index, len(lines)) if lines[i].startswith("Fanout")), None)
        if header is None or not lines[header + 1].startswith("-----"):
            raise PathError("no table header")
        parse_table(lines[header + 2:], path)
    except (PathError, IndexError) as error:
        path["error"] = str(error) or "path cut short"
    return path


def read_report(report, path_type):
    """Paths of one report and the faults found in it."""
    lines = report.read_text().splitlines()
    starts = [i for i, line in enumerate(lines) if line.startswith("Startpoint:")]
    errors = []
    if not starts:
        return [], [f"{report}: no paths"]
    stray = next((i for i in range(starts[0]) if lines[i].strip()), None)
    if stray is not None:
        errors.append(f"{report}:{stray + 1}: cannot read '{lines[stray].strip()}'")

    paths = []
    for first, last in zip(starts, starts[1:] + [len(lines)]):
        path = parse_path(lines[first:last])
        where = f"{report}:{first + 1}"
        if "error" in path:
            errors.append(f"{where}: cannot parse path: {path['error']}")
        elif path["type"] != path_type:
            errors.append(f"{where}: path type {path['type']}, expected {path_type}")
        else:
            path["class"] = classify(path)
            if path["class"] is None:
                errors.append(f"{where}: no class for the path from {path['start']} to {path['end']}")
        paths.append(path)

    # Each group must hold its five worst, sorted, or the worst overall may be missing
    groups = {}
    for path in paths:
        if path["group"] is not None:
            groups.setdefault(path["group"], []).append(path)
    for group, members in groups.items():
        if len(members) != PATHS_PER_GROUP:
            errors.append(f"{report}: group {group} holds {len(members)} paths, not {PATHS_PER_GROUP}, "
                          f"so its worst {PATHS_PER_GROUP} cannot be confirmed")
        slacks = [path["slack"] for path in members if "error" not in path]
        if slacks != sorted(slacks):
            errors.append(f"{report}: group {group} is not sorted by slack")
        ends = [path["end"] + str(path.get("end_pin")) for path in members if "error" not in path]
        if len(set(ends)) != len(ends):
            errors.append(f"{report}: group {group} has two paths to one endpoint")
    return paths, errors


def ps(value, signed=False):
    return f"{value * 1000:+.1f}" if signed else f"{value * 1000:.1f}"


def describe(rank, path):
    start_note = " (input)" if path["start_kind"] == "input" else ""
    end = path["end"] + (f"/{path['end_pin']}" if path["end_pin"] else "")
    end_note = " (output)" if path["end_kind"] == "output" else ""
    stages = len(path["stages"])
    launch = f"launch clock {ps(path['launch_clock'])}"
    if path["start_kind"] == "input":
        launch += f", input delay {ps(path['input_delay'])}"
    lines = [
        f"{rank}  {ps(path['slack'], True)}  {path['class']}  ({path['group']})",
        f"   from  {path['start']}{start_note}",
        f"   to    {end}{end_note}",
        f"   {launch}, data path {ps(path['data_delay'])} in {stages} stage{'' if stages == 1 else 's'}, "
        f"arrival {ps(path['arrival'])}",
    ]
    largest = sorted(path["stages"], key=lambda stage: -stage[0])[:LARGEST_STAGES]
    for delay, description in largest:
        lines.append(f"   {ps(delay):>6}  {description}")
    lines.append(f"   {ps(path['last_wire']):>6}  last wire into the endpoint")
    capture = [f"capture clock {ps(path['capture_clock'])}"] if path["capture_clock"] is not None else []
    capture += [f"{label} {ps(value, True)}" for label, value in path["terms"]]
    capture.append(f"required {ps(path['required'])}")
    lines.append("   " + ", ".join(capture))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_out", help="sign-off output folder, holding timing/MODE/CORNER/")
    parser.add_argument("--modes", nargs="+", default=MODES, help="modes that must be present")
    parser.add_argument("--output", help="file for the excerpt, written only when every report is read; default stdout")
    arguments = parser.parse_args()

    timing = Path(arguments.signoff_out) / "timing"
    errors = []
    if timing.is_dir():
        for folder in sorted(timing.iterdir()):
            if folder.is_dir() and folder.name not in arguments.modes:
                errors.append(f"{folder}: mode {folder.name} is not among {' '.join(arguments.modes)}")

    blocks = []
    for mode in arguments.modes:
        for check, corner, path_type in CHECKS:
            report = timing / mode / corner / f"{check}.rpt"
            if not report.is_file():
                errors.append(f"{report}: missing report")
                continue
            paths, report_errors = read_report(report, path_type)
            errors += report_errors
            if report_errors:
                continue

            group_worst = []
            for path in paths:
                if path["group"] not in [group for group, _ in group_worst]:
                    group_worst.append((path["group"], path))
            summary = ", ".join(f"{group} {ps(path['slack'], True)} ({path['class']})" for group, path in group_worst)
            worst = sorted(paths, key=lambda path: path["slack"])[:SHOWN]
            block = [f"``{mode}``, {check} at {corner}, from {len(paths)} reported paths; "
                     f"worst of each group: {summary}::", ""]
            for rank, path in enumerate(worst, 1):
                block += ["    " + line for line in describe(rank, path)]
            blocks.append(block)

    for error in errors:
        print(f"VIOLATION {error}")
    if errors:
        if arguments.output:
            Path(arguments.output).unlink(missing_ok=True)
        print(f"WORST PATHS FAIL: {len(errors)} faults")
        return 1

    text = [f".. Written by scripts/worst_paths.py from {arguments.signoff_out}; not to be edited.", "",
            "Slacks and delays are in ps, and every path is the worst to its endpoint. The reports list output pins",
            "only, so the delay of a stage includes the wire into it, and the last wire is the one into the endpoint."]
    for block in blocks:
        text += [""] + block
    if arguments.output:
        Path(arguments.output).write_text("\n".join(text) + "\n")
        print(f"WORST PATHS: {len(blocks)} excerpts of {SHOWN} paths in {arguments.output}")
    else:
        print("\n".join(text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
