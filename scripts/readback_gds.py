#!/usr/bin/env python3
"""Read back a block's GDS in KLayout: one top cell of the block's name, the routed DEF's die as its
extent, and every macro of the DEF placed at the DEF's location and orientation, with a layout."""

import argparse
import re
import sys

import klayout.db as db

# DEF orientation as KLayout's rotation in quarter turns and mirror flag (mirror at the x axis,
# then rotate).
# FW and FE, which the tools read in different ways, are refused.
ORIENTATIONS = {
    "N": (0, False),
    "W": (1, False),
    "S": (2, False),
    "E": (3, False),
    "FS": (0, True),
    "FN": (2, True),
}


def read_lef_sizes(paths):
    """Macro name to (width, height) in um."""
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro is not None:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, macros):
    """Database units, die rectangle in units, and the placed instances of the given macros."""
    units = None
    die = None
    placed = []
    in_components = False
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            if not in_components:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(points) != 2:
                        raise SystemExit(f"{path}: the die is not a rectangle: {line.strip()}")
                    die = tuple(int(value) for point in points for value in point)
                elif line.startswith("COMPONENTS "):
                    in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[2] not in macros:
                continue
            placement = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", " ".join(words))
            if placement is None:
                raise SystemExit(f"{path}: macro {words[1]} is not placed")
            placed.append((words[1].replace("\\", ""), words[2], int(placement[1]), int(placement[2]), placement[3]))
    if units is None or die is None:
        raise SystemExit(f"{path}: no UNITS or DIEAREA")
    return units, die, placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True, help="LEF of each macro, for its size")
    parser.add_argument("--top", default="europa_tag")
    arguments = parser.parse_args()

    sizes = read_lef_sizes(arguments.macro_lef)
    if not sizes:
        raise SystemExit("no macro size in the given LEF files")
    units, die, placed = read_def(arguments.def_file, sizes)
    if not placed:
        raise SystemExit(f"{arguments.def_file}: no instance of {', '.join(sorted(sizes))}")
    failures = []

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        failures.append(f"top cells are {', '.join(tops) or 'none'}, not {arguments.top} alone")
    top = layout.cell(arguments.top)
    if top is None:
        raise SystemExit(f"readback FAIL: the GDS has no cell {arguments.top}")

    # extent in the DEF's units
    box = top.dbbox()
    extent = tuple(round(value * units) for value in (box.left, box.bottom, box.right, box.top))
    if extent != die:
        failures.append(f"the layout spans ({box.left:g} {box.bottom:g}) ({box.right:g} {box.top:g}) um, "
                        f"the die ({die[0] / units:g} {die[1] / units:g}) ({die[2] / units:g} {die[3] / units:g}) um")

    # Each macro instance of the GDS, by cell and placement in the DEF's units. The DEF places the
    # lower left corner of the turned macro; the GDS places the macro's origin.
    in_gds = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name not in sizes:
            continue
        for element in instance.cell_inst.each_cplx_trans():
            if abs(element.mag - 1) > 1e-9 or element.is_complex():
                failures.append(f"a {name} is scaled or turned by {element.angle:g} degrees in the GDS")
                continue
            key = (name, element.rot(), element.is_mirror(),
                   round(element.disp.x * layout.dbu * units), round(element.disp.y * layout.dbu * units))
            in_gds[key] = in_gds.get(key, 0) + 1

    for instance, macro, x, y, orientation in placed:
        if orientation not in ORIENTATIONS:
            failures.append(f"macro {instance} is placed {orientation}, which this read-back does not compare")
            continue
        rotation, mirror = ORIENTATIONS[orientation]
        width, height = sizes[macro]
        turn = db.DCplxTrans(1, 90 * rotation, mirror, 0, 0)
        turned = turn * db.DBox(0, 0, width, height)
        origin = (round(x - turned.left * units), round(y - turned.bottom * units))
        key = (macro, turn.rot(), turn.is_mirror(), *origin)
        if in_gds.get(key, 0) == 0:
            failures.append(f"macro {instance} ({macro} at ({x / units:g} {y / units:g}) {orientation}) "
                            f"is not in the GDS")
        else:
            in_gds[key] -= 1
    for (macro, code, mirror, x, y), count in sorted(in_gds.items()):
        if count > 0:
            failures.append(f"the GDS has {count} more {macro} at origin ({x / units:g} {y / units:g}) "
                            f"than the DEF places there")

    # The kit ships no layout for its fakeram macros, so their cells stand empty, by name, for the
    # chip's GDS merge to fill
    for macro in sorted({macro for _, macro, _, _, _ in placed}):
        cell = layout.cell(macro)
        if cell is None:
            failures.append(f"macro cell {macro} is not in the GDS")
        elif cell.is_empty() or cell.bbox().empty():
            print(f"readback: macro cell {macro} is empty, to be merged from the macro's own layout")

    for failure in failures:
        print(f"readback FAIL: {failure}")
    print(f"readback: {len(placed)} macros in the DEF, die {(die[2] - die[0]) / units:g} x {(die[3] - die[1]) / units:g} um")
    if failures:
        print(f"readback FAIL: {len(failures)} faults of {arguments.gds} against {arguments.def_file}")
        return 1
    print("readback PASS: the GDS has the DEF's die and macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
