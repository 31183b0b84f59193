#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_picture.py    PNG picture of the cells that the ECO changed
# ----------------------------------------------------------------------------
"""eco_picture.py FROZEN_DEF ECO_DEF PNG LEF [LEF ...]

Draws the ECO database's standard cells in grey, its SRAM macros in pink,
and every standard cell that the ECO added, resized or moved (against the
frozen database's DEF, matched by instance name) in red, at least three
pixels wide so that a single cell shows. Fill, decap, tap and antenna cells
are left out. The counts drawn are printed, and a DEF without components or
a master without a LEF size stops the script.
"""

import re
import sys

import klayout.lay as lay

WIDTH_PX = 1200
WHITE, CELL, MACRO, EDGE, CHANGED = 0xFFFFFFFF, 0xFFC8C8D0, 0xFFE8C8C8, 0xFF000000, 0xFFD01010
SKIPPED = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path):
    components = {}
    die = None
    units = None
    with open(path) as handle:
        in_components = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[name] = (master, int(x), int(y), orient)
    if not components or die is None or units is None:
        sys.exit(f"eco_picture: FAIL {path} has no components, die area or units")
    return components, die, units


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as lef:
            for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.S):
                sizes[name] = (float(width), float(height))
    return sizes


def main(frozen_def, eco_def, png_file, *lef_files):
    frozen, _, _ = read_def(frozen_def)
    eco, die, units = read_def(eco_def)
    sizes = lef_sizes(lef_files)
    scale = WIDTH_PX / (die[2] - die[0])
    height_px = int((die[3] - die[1]) * scale) + 1
    image = lay.PixelBuffer(WIDTH_PX + 1, height_px)
    image.fill(WHITE)

    def fill(x, y, width, height, color, minimum=1, frame=False):
        x0 = int((x - die[0]) * scale)
        x1 = max(x0 + minimum, int((x + width - die[0]) * scale))
        y1 = int((die[3] - y) * scale)
        y0 = min(y1 - minimum, int((die[3] - y - height) * scale))
        for row in range(max(y0, 0), min(y1, height_px)):
            for column in range(max(x0, 0), min(x1, WIDTH_PX + 1)):
                if not frame or row in (y0, y1 - 1) or column in (x0, x1 - 1):
                    image.set_pixel(column, row, color)

    def box(master, x, y, orient):
        if master not in sizes:
            sys.exit(f"eco_picture: FAIL no LEF size for {master}")
        width, height = (units * v for v in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x, y, width, height

    changed = []
    drawn = 0
    for name, (master, x, y, orient) in eco.items():
        if master.startswith("RM_"):
            fill(*box(master, x, y, orient), MACRO)
            fill(*box(master, x, y, orient), EDGE, frame=True)
            continue
        if SKIPPED.match(master):
            continue
        fill(*box(master, x, y, orient), CELL)
        drawn += 1
        if frozen.get(name) != (master, x, y, orient):
            changed.append((master, x, y, orient))
    for master, x, y, orient in changed:
        fill(*box(master, x, y, orient), CHANGED, minimum=3)
    fill(die[0], die[1], die[2] - die[0], die[3] - die[1], EDGE, frame=True)
    image.write_png(png_file)
    print(f"eco_picture: {drawn} standard cells drawn, {len(changed)} added, resized or moved in red, "
          f"fill, decap, tap and antenna cells left out; wrote {png_file}")


if __name__ == "__main__":
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    main(*sys.argv[1:])
