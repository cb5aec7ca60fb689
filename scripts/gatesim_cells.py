#!/usr/bin/env python3
"""Write zero-delay simulation models of the kit's cells that a netlist uses."""

import argparse
import os
import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*([A-Za-z]\w*_ASAP7_75t_(?:L|SL|R))\s+\S", re.M)
BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.M | re.S)
PORTS = re.compile(r"^\s*(?:input|output)\s+([\w\s,]+);", re.M)
WIRES = re.compile(r"^\s*wire\s+([\w\s,]+);\n", re.M)
TIMING = re.compile(r"^\s*// Timing\n.*?^\s*endspecify\n", re.M | re.S)
STORED_OUTPUT = re.compile(r"^(\s*)buf \((\w+), (int_fwire_IQN?)\);", re.M)


def kit_blocks(folder):
    """Primitives and _R modules of the kit's model files, by name."""
    primitives = {}
    modules = {}
    for path in sorted(folder.glob("asap7sc7p5t_*.v")) + [folder / "empty.v"]:
        for match in BLOCK.finditer(path.read_text()):
            kind, name = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(name, match.group(0))
            else:
                modules.setdefault(name, match.group(0))
    return primitives, modules


def model(text, base, name, clock_to_output):
    # The kit's sequential cells read their pins through the delayed_* nets of
    # their timing checks, which a run without timing checks need not drive,
    # so the model reads the pins themselves.
    text = text.replace("delayed_", "")
    ports = {port.strip() for group in PORTS.findall(text) for port in group.split(",")}
    text = WIRES.sub(lambda match: "" if {wire.strip() for wire in match.group(1).split(",")} <= ports
                     else match.group(0), text)
    text = TIMING.sub("", text)
    # Without a delay a flop's new value could reach a flop whose clock comes
    # a few zero-delay gates later, so the result would depend on the order in
    # which the simulator settles the clock tree. Flops and latches get one.
    text = STORED_OUTPUT.sub(rf"\1buf #({clock_to_output}) (\2, \3);", text)
    return re.sub(rf"\b{base}\b", name, text, count=1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="model file to write")
    parser.add_argument("--kit", default=None, help="folder of the kit's Verilog models")
    parser.add_argument("--clock-to-output", default="0.01", help="delay of flop and latch outputs, in ns")
    parser.add_argument("netlists", nargs="+", help="netlists whose cells are modelled")
    arguments = parser.parse_args()

    if arguments.kit:
        kit = Path(arguments.kit)
    else:
        kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    primitives, modules = kit_blocks(kit)
    if not modules:
        print(f"error: no cell models in {kit}")
        return 1

    used = set()
    for path in arguments.netlists:
        used.update(CELL.findall(Path(path).read_text()))

    missing = []
    models = []
    for name in sorted(used):
        # The kit models its RVT cells only, and each flavour has the same function
        base = re.sub(r"_(L|SL|R)$", "_R", name)
        if base not in modules:
            missing.append(name)
            continue
        models.append(model(modules[base], base, name, arguments.clock_to_output))
    if missing:
        print(f"error: the kit has no model of {', '.join(missing)}")
        return 1

    needed = {name for name in primitives if any(re.search(rf"\b{name}\b", text) for text in models)}
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with out.open("w") as file:
        file.write("`timescale 1ns/10ps\n\n")
        for name in sorted(needed):
            file.write(primitives[name] + "\n\n")
        for text in models:
            file.write(text + "\n\n")
    print(f"{len(models)} cell models and {len(needed)} primitives written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
