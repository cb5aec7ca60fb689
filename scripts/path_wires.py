#!/usr/bin/env python3
"""Worst setup path of each class at SS, with its stages and routed wire length, from the
sessions of scripts/path_wires.tcl (one file a mode) and the routed DEF. A path's wire length is
the routed length of the nets that its stages drive, each net whole, as the DEF's wire segments
give it (vias and patches count nothing). Classes are those of scripts/worst_paths.py. Fails on a
missing or short file, an unread line, an unclassed path, or a net that the DEF lacks or has not
routed."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from worst_paths import classify  # noqa: E402

LINE = re.compile(r"^path (-?\d+\.\d) (\d+) (\S+) (cell|input|output) (\S+) (cell|input|output) (\S+) (\S+)$")


class WireError(Exception):
    pass


def routed_lengths(def_file, wanted):
    """Routed length in um of each wanted net (names as the timer gives them) in a DEF."""
    lengths = {}
    units = None
    in_nets = False
    current = None
    tokens = []

    def finish():
        if current is None or current not in wanted:
            return
        length = 0
        routed = False
        # the connection list holds no wire; the wiring starts at '+ ROUTED' (or FIXED or COVER)
        index = next((i for i in range(1, len(tokens)) if tokens[i] in ("ROUTED", "FIXED", "COVER")
                      and tokens[i - 1] == "+"), len(tokens))
        previous = None
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                routed = True
                previous = None
                index += 2  # the keyword and the layer
                continue
            if token == "RECT":
                index += 6  # RECT ( dx1 dy1 dx2 dy2 )
                continue
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if previous is not None or len(values) >= 2:
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    if previous is not None:
                        length += abs(x - previous[0]) + abs(y - previous[1])
                    previous = (x, y)
                index = close + 1
                continue
            index += 1
        lengths[current] = length / units if routed else None

    with open(def_file) as stream:
        for line in stream:
            if units is None:
                match = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                finish()
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                finish()
                # the net's name, without the DEF's escapes
                current = stripped.split()[1].replace("\\", "")
                tokens = stripped.split()[2:]
            elif current is not None:
                tokens.extend(stripped.split())
    if units is None or not in_nets:
        raise WireError(f"{def_file}: no UNITS line or no NETS section")
    missing = sorted(wanted - set(lengths))
    if missing:
        raise WireError(f"{def_file}: {len(missing)} nets on the paths are not in the DEF, such as {missing[0]}")
    unrouted = sorted(name for name, length in lengths.items() if length is None)
    if unrouted:
        raise WireError(f"{def_file}: {len(unrouted)} nets on the paths have no routed wire, such as {unrouted[0]}")
    return lengths


def read_session(file):
    if not file.is_file():
        raise WireError(f"{file}: missing")
    paths, count = [], None
    for number, line in enumerate(file.read_text().splitlines(), 1):
        match = LINE.match(line)
        if match:
            slack, stages, start, start_kind, end, end_kind, end_pin, nets = match.groups()
            path = {"slack": float(slack), "stages": int(stages), "nets": nets.split(","), "start": start,
                    "start_kind": start_kind, "end": end, "end_kind": end_kind,
                    "end_pin": "" if end_pin == "-" else end_pin}
            path["class"] = classify(path)
            if path["class"] is None:
                raise WireError(f"{file}:{number}: no class for {start} to {end}")
            paths.append(path)
        elif re.match(r"^paths \d+$", line):
            count = int(line.split()[1])
        else:
            raise WireError(f"{file}:{number}: cannot read '{line}'")
    if count is None:
        raise WireError(f"{file}: no path count; the session did not finish")
    if count != len(paths) or count == 0:
        raise WireError(f"{file}: {len(paths)} paths read against a count of {count}")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sessions", type=Path, help="folder of MODE.txt files")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF that the sessions timed")
    parser.add_argument("--modes", nargs="+", default=["func", "mbist"])
    parser.add_argument("--title", default="")
    parser.add_argument("--output", type=Path)
    args = parser.parse_args()
    lines = [f"Worst setup path of each class at SS, with stages and routed wire length{args.title}", ""]
    try:
        sessions = {mode: read_session(args.sessions / f"{mode}.txt") for mode in args.modes}
        wanted = {net for paths in sessions.values() for path in paths for net in path["nets"]}
        lengths = routed_lengths(args.def_file, wanted)
        for mode in args.modes:
            paths = sessions[mode]
            for path in paths:
                path["wire"] = sum(lengths[net] for net in path["nets"])
            worst = {}
            counts = {}
            for path in paths:
                counts[path["class"]] = counts.get(path["class"], 0) + 1
                if path["class"] not in worst or path["slack"] < worst[path["class"]]["slack"]:
                    worst[path["class"]] = path
            lines.append(f"{mode}: the worst path to each of {len(paths)} endpoints, from "
                         f"{paths[0]['slack']:+.1f} to {paths[-1]['slack']:+.1f} ps")
            lines.append("")
            lines.append(f"  {'class':<28} {'slack ps':>9} {'stages':>6} {'wire um':>8} {'ends':>5}  start -> end")
            for name, path in sorted(worst.items(), key=lambda item: item[1]["slack"]):
                end = path["end"] + (f"/{path['end_pin']}" if path["end_pin"] else "")
                lines.append(f"  {name:<28} {path['slack']:>+9.1f} {path['stages']:>6} {path['wire']:>8.1f} "
                             f"{counts[name]:>5}  {path['start']} -> {end}")
            lines.append("")
    except WireError as error:
        print(f"PATH WIRES FAIL: {error}")
        return 1
    text = "\n".join(lines)
    print(text)
    if args.output:
        args.output.write_text(text + "\n")
    print("PATH WIRES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
