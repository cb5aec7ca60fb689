#!/usr/bin/env python3
"""Compare the block's ports in two DEF files: name, net, direction, use, every layer shape, the
placement status, location and orientation. Prints one line per difference and fails on any,
on a port that one DEF has and the other lacks, on a die area that differs, and on a PINS
section that it cannot read whole.

    python3 scripts/compare_pins.py --reference RELEASE.def --def GRADE.def
"""

import argparse
import re
import sys



class DefError(Exception):
    pass


def read_pins(path):
    """The ports of a DEF as {name: description}, and its die area."""
    with open(path) as stream:
        text = stream.read()
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if not die:
        raise DefError(f"{path}: no DIEAREA")
    section = re.search(r"^PINS\s+(\d+)\s*;\s*\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise DefError(f"{path}: no PINS section")
    declared = int(section.group(1))
    # statements end with ';', and each starts with '- NAME'
    statements = [s.strip() for s in section.group(2).split(";") if s.strip()]
    pins = {}
    for statement in statements:
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            raise DefError(f"{path}: unread PINS statement: {statement[:80]}")
        name = tokens[1]
        fields = {"SPECIAL": False, "shapes": [], "place": None}
        position = 2

        def take(count):
            nonlocal position
            if position + count > len(tokens):
                raise DefError(f"{path}: pin {name}: statement ends early")
            values = tokens[position:position + count]
            position += count
            return values

        def point():
            opening, x, y, closing = take(4)
            if opening != "(" or closing != ")":
                raise DefError(f"{path}: pin {name}: unread point {opening} {x} {y} {closing}")
            return int(x), int(y)

        while position < len(tokens):
            if take(1)[0] != "+":
                raise DefError(f"{path}: pin {name}: unread token '{tokens[position - 1]}'")
            keyword = take(1)[0]
            if keyword in ("NET", "DIRECTION", "USE"):
                fields[keyword] = take(1)[0]
            elif keyword == "SPECIAL":
                fields["SPECIAL"] = True
            elif keyword == "PORT":
                if fields["shapes"]:
                    raise DefError(f"{path}: pin {name} has two ports; only one port each is read")
            elif keyword == "LAYER":
                layer = take(1)[0]
                fields["shapes"].append((layer,) + point() + point())
            elif keyword in ("PLACED", "FIXED", "COVER"):
                if fields["place"] is not None:
                    raise DefError(f"{path}: pin {name} has two placements")
                fields["place"] = (keyword,) + point() + (take(1)[0],)
            else:
                raise DefError(f"{path}: pin {name}: unread keyword '{keyword}'")
        if not fields["shapes"] or fields["place"] is None:
            raise DefError(f"{path}: pin {name} has no shape or no placement")
        if name in pins:
            raise DefError(f"{path}: pin {name} twice")
        pins[name] = fields
    if len(pins) != declared:
        raise DefError(f"{path}: PINS declares {declared} pins and holds {len(pins)}")
    return pins, " ".join(die.group(1).split())


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--reference", required=True, help="DEF whose ports are the reference")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF to compare with it")
    args = parser.parse_args()
    try:
        reference, reference_die = read_pins(args.reference)
        layout, layout_die = read_pins(args.def_file)
    except (OSError, DefError) as error:
        print(f"FAIL pin positions: {error}")
        return 1
    faults = []
    if reference_die != layout_die:
        faults.append(f"die area {layout_die} differs from the reference's {reference_die}")
    for name in sorted(set(reference) - set(layout)):
        faults.append(f"{name}: missing")
    for name in sorted(set(layout) - set(reference)):
        faults.append(f"{name}: not in the reference")
    signal = 0
    for name in sorted(set(reference) & set(layout)):
        before, after = reference[name], layout[name]
        for key in ("NET", "DIRECTION", "USE", "SPECIAL"):
            if before.get(key) != after.get(key):
                faults.append(f"{name}: {key} {after.get(key)} differs from the reference's {before.get(key)}")
        if sorted(before["shapes"]) != sorted(after["shapes"]):
            faults.append(f"{name}: shapes {sorted(after['shapes'])} differ from the reference's {sorted(before['shapes'])}")
        if before["place"] != after["place"]:
            faults.append(f"{name}: placed {after['place']} differs from the reference's {before['place']}")
        if not before["SPECIAL"]:
            signal += 1
    for fault in faults:
        print(f"differs: {fault}")
    if faults:
        print(f"FAIL pin positions: {len(faults)} differences against {args.reference}")
        return 1
    layers = sorted({shape[0] for pin in layout.values() if not pin["SPECIAL"] for shape in pin["shapes"]})
    print(f"PASS pin positions: {len(layout)} ports ({signal} signal ports on {', '.join(layers)}), every layer, "
          f"shape, location and orientation as in {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
