"""Draw the marks that flow/picture.tcl listed (cells by their centre, in um) on its picture of a
window of the die: a ring and the cell's name at each."""

import argparse
import subprocess
import sys

FONT = "/usr/share/fonts/truetype/dejavu/DejaVuSans-Bold.ttf"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("picture")
    parser.add_argument("marks")
    parser.add_argument("output")
    args = parser.parse_args()

    window, marks = None, []
    with open(args.marks) as handle:
        for line in handle:
            parts = line.split()
            if parts[0] == "window":
                window = [float(v) for v in parts[1:5]]
            elif parts[0] == "mark":
                marks.append((float(parts[1]), float(parts[2]), parts[3]))
            else:
                sys.exit(f"FAIL {args.marks}: unparsed line '{line.strip()}'")
    if window is None or not marks:
        sys.exit(f"FAIL {args.marks}: no window or no marks")
    size = subprocess.run(["identify", "-format", "%w %h", args.picture], capture_output=True, text=True,
                          check=True).stdout.split()
    width, height = int(size[0]), int(size[1])
    x1, y1, x2, y2 = window
    draw = ["-fill", "none", "-stroke", "red", "-strokewidth", "6"]
    text = ["-fill", "red", "-stroke", "none", "-undercolor", "white", "-pointsize", "40", "-font", FONT]
    labels_at = {}
    for x, y, name in marks:
        px = (x - x1) / (x2 - x1) * width
        py = (y2 - y) / (y2 - y1) * height
        draw += ["-draw", f"circle {px:.0f},{py:.0f} {px + 45:.0f},{py:.0f}"]
        # the names of one cluster's cells stack under each other
        row = labels_at.setdefault(round(py), 0)
        labels_at[round(py)] += 1
        text += ["-draw", f"text {px + 60:.0f},{py + 15 + 48 * row:.0f} '{name}'"]
    subprocess.run(["convert", args.picture, *draw, *text, args.output], check=True)


if __name__ == "__main__":
    main()
