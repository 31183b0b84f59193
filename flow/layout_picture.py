#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_picture.py    PNG picture of a placed DEF
# ----------------------------------------------------------------------------
"""layout_picture.py DEF PNG LEF [LEF ...]"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH_PX = 1600
PIN_PX = 6
WHITE, CELL, MACRO, EDGE, PIN = 0xFFFFFFFF, 0xFF3070D0, 0xFFE8C8C8, 0xFF000000, 0xFF10A010


def main(def_file, png_file, *lef_files):
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = list(lef_files)
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.cell_outline_layer = "OUTLINE (200/0)"
    options.lefdef_config.produce_routing = False
    options.lefdef_config.produce_special_routing = False
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    die = top.bbox()

    scale = WIDTH_PX / die.width()
    height_px = int(die.height() * scale) + 1
    image = lay.PixelBuffer(WIDTH_PX + 1, height_px)
    image.fill(WHITE)

    def fill(box, color, frame=False, minimum=1):
        x0 = int((box.left - die.left) * scale)
        x1 = max(x0 + minimum, int((box.right - die.left) * scale))
        y0 = int((die.top - box.top) * scale)
        y1 = max(y0 + minimum, int((die.top - box.bottom) * scale))
        for y in range(max(y0, 0), min(y1, height_px)):
            for x in range(max(x0, 0), min(x1, WIDTH_PX + 1)):
                if not frame or y in (y0, y1 - 1) or x in (x0, x1 - 1):
                    image.set_pixel(x, y, color)

    # The reader leaves the LEF cells empty, so sizes come from the LEFs
    sizes = {}
    for lef_file in lef_files:
        with open(lef_file) as lef:
            for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.S):
                sizes[name] = db.Box(0, 0, int(float(width) / layout.dbu), int(float(height) / layout.dbu))
    instances = []
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        if name in sizes:
            instances.append((name, sizes[name].transformed(inst.trans)))

    # Macros, then standard cells, then the die edge and the pins
    for name, box in instances:
        if name.startswith("RM_"):
            fill(box, MACRO)
            fill(box, EDGE, frame=True)
    for name, box in instances:
        if name.startswith("sg13g2_"):
            fill(box, CELL)
    fill(die, EDGE, frame=True)
    pin_size = PIN_PX / scale
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.datatype != 2 or info.name.startswith("TopMetal"):
            continue
        for shape in top.shapes(layer_index).each():
            center = shape.bbox().center()
            fill(db.Box(center.x - pin_size, center.y - pin_size,
                        center.x + pin_size, center.y + pin_size), PIN)
    image.write_png(png_file)


if __name__ == "__main__":
    main(*sys.argv[1:])
