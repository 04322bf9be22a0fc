"""Pumori-SDE routed layout picture"""

import os
import sys

import klayout.db as db

from layout_image import save_picture

# Routing layers of the kit's GDS map, lowest first, with their colours
METALS = [("M2", 20, 0xb0b0b0), ("M3", 30, 0x7fb07f), ("M4", 40, 0x6fa0e0), ("M5", 50, 0xe0a040),
          ("M6", 60, 0xc070c0), ("M7", 70, 0x40c0c0), ("M8", 80, 0xe05050), ("M9", 90, 0x505050)]
SRAM_COLOR = 0x2040c0


def fail(message):
    print(f"routed_image: FAIL {message}")
    sys.exit(1)


def main():
    gds_path, png_path = sys.argv[1], sys.argv[2]
    if not os.path.exists(gds_path):
        fail(f"{gds_path} not found")

    # Read the GDS
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    print(f"routed_image: read {gds_path}, top cell {top.name}")

    # Copy the top's own wires and the SRAM outlines into a flat picture
    picture = db.Layout()
    picture.dbu = layout.dbu
    canvas = picture.create_cell(top.name)
    srams = picture.layer(1, 0)
    canvas.shapes(picture.layer(2, 0)).insert(top.bbox())
    shapes = 0
    for name, number, _ in METALS:
        source = layout.find_layer(number, 0)
        if source is None:
            fail(f"{name} (layer {number}) is missing from the GDS")
        target = picture.layer(number, 0)
        for shape in top.shapes(source).each():
            canvas.shapes(target).insert(shape)
            shapes += 1
    macros = 0
    for inst in top.each_inst():
        if inst.cell.name.startswith("fakeram"):
            canvas.shapes(srams).insert(inst.bbox())
            macros += 1
    if shapes == 0 or macros == 0:
        fail(f"found {shapes} wire shapes and {macros} SRAMs at the top")
    print(f"routed_image: {shapes} wire shapes, {macros} SRAMs")
    # Draw the SRAMs and the die edge with the metals
    styles = {1: (SRAM_COLOR, 0), 2: (0x000000, 1)}
    styles.update({number: (color, 0) for _, number, color in METALS})
    save_picture(picture, png_path, styles, 1600, 1000)
    print(f"routed_image: wrote {png_path}")

if __name__ == "__main__":
    main()
