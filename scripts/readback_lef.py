#!/usr/bin/env python3
"""Read back a block's abstract LEF: its size is the routed DEF's die, and every pin lies where the
DEF puts that pin, on the same layers with the same rectangles."""

import argparse
import re
import sys

# DEF orientation: (x, y) of a point in the pin's frame, turned into the die's frame. FW and FE,
# which the tools read in different ways, are refused.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
}


def read_lef(path, macro):
    """Size in um and, for each pin, its set of (layer, rectangle in um)."""
    size = None
    origin = (0.0, 0.0)
    pins = {}
    inside = False
    pin = None
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                inside = False
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = set()
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                try:
                    x1, y1, x2, y2 = (float(word) for word in words[1:5])
                except ValueError:
                    raise SystemExit(f"{path}:{number}: cannot read '{line.strip()}'")
                pins[pin].add((layer, x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1]))
            elif words[0] in ("POLYGON", "VIA") and pin is not None:
                raise SystemExit(f"{path}:{number}: pin {pin} has a {words[0]}, which this read-back does not compare")
    if size is None:
        raise SystemExit(f"{path}: no macro {macro} with a SIZE")
    return size, pins


def read_def(path):
    """Database units, die rectangle and, for each pin, its set of (layer, rectangle) in units."""
    units = None
    die = None
    pins = {}
    in_pins = False
    statement = []
    with open(path) as def_file:
        for line in def_file:
            if not in_pins:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    points = [tuple(int(value) for value in pair.split())
                              for pair in re.findall(r"\(\s*(-?\d+\s+-?\d+)\s*\)", line)]
                    if len(points) != 2:
                        raise SystemExit(f"{path}: the die is not a rectangle: {line.strip()}")
                    die = (*points[0], *points[1])
                elif line.startswith("PINS "):
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            statement.append(line)
            if line.rstrip().endswith(";"):
                name, shapes = read_def_pin(" ".join(statement))
                pins[name] = shapes
                statement = []
    if units is None or die is None or not pins:
        raise SystemExit(f"{path}: no UNITS, DIEAREA or PINS")
    return units, die, pins


def read_def_pin(text):
    """One pin statement: its name and its shapes placed in the die."""
    name = text.split()[1]
    shapes = set()
    # each + PORT holds layers and one placement; a pin without + PORT has one port
    ports = re.split(r"\+\s*PORT\b", text)
    for port in ports[1:] if len(ports) > 1 else ports:
        placement = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
        if placement is None:
            raise SystemExit(f"DEF pin {name} has a port without a placement")
        x, y, orientation = int(placement[1]), int(placement[2]), placement[3]
        if orientation not in ORIENTATIONS:
            raise SystemExit(f"DEF pin {name} is placed {orientation}, which this read-back does not compare")
        turn = ORIENTATIONS[orientation]
        for layer, x1, y1, x2, y2 in re.findall(
                r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+(?:SPACING|DESIGNRULEWIDTH)\s+\d+)?"
                r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
            corners = [turn(int(x1), int(y1)), turn(int(x2), int(y2))]
            xs = sorted(corner[0] + x for corner in corners)
            ys = sorted(corner[1] + y for corner in corners)
            shapes.add((layer, xs[0], ys[0], xs[1], ys[1]))
        if re.search(r"\+\s*(POLYGON|VIA)\b", port):
            raise SystemExit(f"DEF pin {name} has a polygon or via, which this read-back does not compare")
    return name, shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", default="europa_tag")
    arguments = parser.parse_args()

    size, lef_pins = read_lef(arguments.lef, arguments.macro)
    units, die, def_pins = read_def(arguments.def_file)
    failures = []

    # LEF coordinates count from the die's lower left corner
    width, height = die[2] - die[0], die[3] - die[1]
    lef_size = (round(size[0] * units), round(size[1] * units))
    if lef_size != (width, height):
        failures.append(f"LEF SIZE {size[0]} x {size[1]} um, but the die is {width / units} x {height / units} um")

    def placed(shape):
        layer, x1, y1, x2, y2 = shape
        return (layer, round(x1 * units) + die[0], round(y1 * units) + die[1],
                round(x2 * units) + die[0], round(y2 * units) + die[1])

    def shown(shapes):
        return ", ".join(f"{layer} ({x1 / units:g} {y1 / units:g}) ({x2 / units:g} {y2 / units:g})"
                         for layer, x1, y1, x2, y2 in sorted(shapes)) or "nothing"

    for name in sorted(set(def_pins) - set(lef_pins)):
        failures.append(f"pin {name} is in the DEF but not in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        failures.append(f"pin {name} is in the LEF but not in the DEF")
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_shapes = {placed(shape) for shape in lef_pins[name]}
        if lef_shapes != def_pins[name]:
            failures.append(f"pin {name}: LEF has {shown(lef_shapes - def_pins[name])}, "
                            f"DEF has {shown(def_pins[name] - lef_shapes)}")

    for failure in failures:
        print(f"readback FAIL: {failure}")
    shapes = sum(len(shapes) for shapes in def_pins.values())
    print(f"readback: {len(lef_pins)} LEF pins against {len(def_pins)} DEF pins with {shapes} shapes, "
          f"die {width / units} x {height / units} um")
    if failures:
        print(f"readback FAIL: {len(failures)} faults of {arguments.lef} against {arguments.def_file}")
        return 1
    print("readback PASS: the LEF's size and pins are the routed DEF's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
