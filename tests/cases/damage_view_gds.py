#!/usr/bin/env python3
"""Copy a block's GDS with one fault: the fakeram_256x64 instance nearest the lower left corner removed."""

import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        print("usage: damage_view_gds.py GDS DAMAGED_GDS")
        return 1
    layout = db.Layout()
    layout.read(sys.argv[1])

    macro = layout.cell("fakeram_256x64")
    if macro is None or len(layout.top_cells()) != 1:
        print(f"error: {sys.argv[1]} has no fakeram_256x64 or not one top cell")
        return 1
    top = layout.top_cells()[0]
    instances = [instance for instance in top.each_inst() if instance.cell_index == macro.cell_index()]
    if not instances:
        print(f"error: {sys.argv[1]} places no fakeram_256x64")
        return 1
    removed = min(instances, key=lambda instance: (instance.dcplx_trans.disp.x, instance.dcplx_trans.disp.y))
    origin = removed.dcplx_trans.disp
    removed.delete()

    layout.write(sys.argv[2])
    print(f"damaged copy written to {sys.argv[2]}, fakeram_256x64 at origin ({origin.x:g} {origin.y:g}) removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
