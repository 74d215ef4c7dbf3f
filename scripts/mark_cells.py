#!/usr/bin/env python3
# ============================================================================
# mark_cells.py : mark listed cells on a layout picture
# ============================================================================
"""Draw a white square, edged in black, on each listed cell of a DEF on a picture of it.

The picture must show exactly the given area of the layout, as the layout
viewer writes it when given that area. Needs KLayout's Python module.

    mark_cells.py --image PICTURE.png --area X0 Y0 X1 Y1 --def LAYOUT.def --cells LIST
"""

import argparse
import re
import sys

import klayout.lay as lay

WHITE = 0xFFFFFFFF
BLACK = 0xFF000000
HALF = 4


def placements(def_path, names):
    """Lower left corner in um of each named component of a DEF."""
    wanted = set(names)
    found = {}
    units = None
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as stream:
        for line in stream:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                if name in wanted:
                    found[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    missing = wanted - set(found)
    if missing:
        sys.exit(f"mark_cells: {len(missing)} cells not placed in {def_path}, such as {sorted(missing)[0]}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--image", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--cells", required=True)
    args = parser.parse_args()

    with open(args.cells) as stream:
        names = [line.strip() for line in stream if line.strip()]
    if not names:
        sys.exit(f"mark_cells: {args.cells} lists no cell")
    picture = lay.PixelBuffer.read_png(args.image)
    x0, y0, x1, y1 = args.area
    scale = picture.width() / (x1 - x0)
    if abs((y1 - y0) * scale - picture.height()) > 1.5:
        sys.exit(f"mark_cells: {args.image} is {picture.width()} x {picture.height()}, not the area's shape")

    for name, (x, y) in placements(args.def_path, names).items():
        column = round((x - x0) * scale)
        row = round((y1 - y) * scale)
        for dx in range(-HALF - 1, HALF + 2):
            for dy in range(-HALF - 1, HALF + 2):
                px, py = column + dx, row + dy
                if 0 <= px < picture.width() and 0 <= py < picture.height():
                    edge = max(abs(dx), abs(dy)) > HALF - 1
                    picture.set_pixel(px, py, BLACK if edge else WHITE)
    picture.write_png(args.image)
    print(f"mark_cells: {len(names)} cells marked on {args.image}")


if __name__ == "__main__":
    main()
