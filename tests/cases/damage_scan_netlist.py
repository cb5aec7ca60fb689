#!/usr/bin/env python3
"""Copy a stitched netlist with two scan faults: one chain skips its first flop, which is removed, and one chain gains an inverter."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^(){}\s]+|\{[^}]*\})\s*\)")
RECORD_LINE = re.compile(r"^chain\s+(\d+)\s+length\s+\d+\s+first\s+(\S+)\s+last\s+(\S+)")


def netlist_name(record_name):
    """A record name with Tcl's escapes, as the netlist names it."""
    name = record_name.replace("\\", "")
    return name if re.fullmatch(r"\w+", name) else f"\\{name}"


def spelled(net):
    """An escaped name ends at a space."""
    return f"{net} " if net.startswith("\\") else net


def read_instances(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in {"module", "input", "output", "wire", "assign"}:
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        instances[name] = (cell, pins, match)
    return instances


def next_scan_input(instances, net):
    """(instance, pin) of the scan input that net reaches through buffers."""
    loads = {}
    for name, (cell, pins, _) in instances.items():
        for pin, pin_net in pins.items():
            loads.setdefault(pin_net, []).append((name, cell, pin))
    frontier = [net]
    seen = set()
    while frontier:
        current = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, cell, pin in loads.get(current, []):
            if cell.startswith("SDFH") and pin == "SI":
                return name, pin
            if re.match(r"(BUF|HB)", cell) and pin == "A":
                frontier.append(instances[name][1]["Y"])
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--record", required=True, help="stitch record, one line a chain")
    parser.add_argument("--skip-chain", type=int, default=3, help="chain whose first flop is removed")
    parser.add_argument("--invert-chain", type=int, default=10, help="chain that gains an inverter ahead of its output")
    parser.add_argument("netlist")
    parser.add_argument("damaged")
    arguments = parser.parse_args()

    firsts = {}
    for line in Path(arguments.record).read_text().splitlines():
        match = RECORD_LINE.match(line)
        if match:
            firsts[int(match.group(1))] = match.group(2)
    if arguments.skip_chain not in firsts:
        print(f"error: {arguments.record} has no chain {arguments.skip_chain}")
        return 1
    text = Path(arguments.netlist).read_text()
    instances = read_instances(text)

    # skipped flop: its successor takes the flop's own scan input, and the flop goes
    flop = netlist_name(firsts[arguments.skip_chain])
    if flop not in instances:
        print(f"error: no flop {flop} in {arguments.netlist}")
        return 1
    _, pins, flop_match = instances[flop]
    successor = next_scan_input(instances, pins["QN"])
    if successor is None:
        print(f"error: the output of {flop} reaches no scan input")
        return 1
    successor_name, successor_pin = successor
    successor_match = instances[successor_name][2]
    successor_text = re.sub(rf"\.{successor_pin}\(\s*(\\\S+ |[^()\s]+)\s*\)", f".{successor_pin}({spelled(pins['SI'])})",
                            successor_match.group(0), count=1)

    # inverter ahead of the buffer that drives the chain's output port
    port = f"scan_out[{arguments.invert_chain}]"
    drivers = [name for name, (cell, connections, _) in instances.items()
               if re.match(r"(BUF|HB)", cell) and connections.get("Y") == port]
    if len(drivers) != 1:
        print(f"error: {port} is not driven by one buffer in {arguments.netlist}")
        return 1
    buffer = drivers[0]
    buffer_match = instances[buffer][2]
    buffer_input = instances[buffer][1]["A"]
    buffer_text = re.sub(r"\.A\(\s*(\\\S+ |[^()\s]+)\s*\)", ".A(scan_damage_inverted)", buffer_match.group(0), count=1)
    inverter = f"\n INVx1_ASAP7_75t_L scan_damage_inverter (.A({spelled(buffer_input)}),\n    .Y(scan_damage_inverted));"

    edits = sorted([(flop_match.start(), flop_match.end(), ""),
                    (successor_match.start(), successor_match.end(), successor_text),
                    (buffer_match.start(), buffer_match.end(), buffer_text + inverter)], reverse=True)
    for start, end, replacement in edits:
        text = text[:start] + replacement + text[end:]
    text = re.sub(r"^(\s*wire\s)", r" wire scan_damage_inverted;\n\1", text, count=1, flags=re.M)

    Path(arguments.damaged).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.damaged).write_text(text)
    print(f"chain {arguments.skip_chain}: {flop} removed, {successor_name} takes its scan input")
    print(f"chain {arguments.invert_chain}: inverter added ahead of {buffer}, which drives {port}")
    print(f"damaged copy written to {arguments.damaged}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
