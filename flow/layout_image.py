"""Pumori-SDE layout picture"""

import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay


def save_picture(picture, png_path, styles, width, height):
    """Render a flat picture layout to PNG, styling each layer by its number.

    styles maps a layer number to its colour and dither pattern.
    """
    picture_path = os.path.splitext(png_path)[0] + ".oas"
    picture.write(picture_path)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.load_layout(picture_path, True)
    view.max_hier()
    view.add_missing_layers()
    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current()
        color, dither = styles[node.source_layer]
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = dither
        view.set_layer_properties(layer, node)
        layer.next()
    view.zoom_fit()
    view.save_image(png_path, width, height)


def main():
    def_path, png_path = sys.argv[1], sys.argv[2]
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    masters = ["fakeram7_256x256", "fakeram7_64x256", "fakeram7_256x32", "fakeram_256x128"]

    # Read the placed layout with the kit's abstracts
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = (
        [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
        + sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
        + [os.path.join(lef_dir, name + ".lef") for name in masters]
    )
    config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    print(f"layout_image: read {def_path}")

    # Draw a flat picture of cells, SRAMs, keep-outs and pins
    picture = db.Layout()
    picture.dbu = layout.dbu
    canvas = picture.create_cell("pumori_sde")
    colors = {"cells": 0xd0d0d0, "srams": 0x3060ff, "keepouts": 0xe02020, "pins": 0xff8000, "die": 0x000000}
    layers = {name: picture.layer(index, 0) for index, name in enumerate(colors, start=1)}
    canvas.shapes(layers["die"]).insert(top.bbox())
    for inst in top.each_inst():
        kind = "srams" if inst.cell.name.startswith("fakeram") else "cells"
        canvas.shapes(layers[kind]).insert(inst.bbox())
    for name, kind in (("PLACEMENT_BLK", "keepouts"), ("M4.PIN", "pins"), ("M5.PIN", "pins")):
        source = layout.find_layer(db.LayerInfo(name))
        if source is not None:
            for shape in top.shapes(source).each():
                canvas.shapes(layers[kind]).insert(shape.bbox().enlarged(400))
    dithers = {"die": 1, "srams": 0, "pins": 0}
    styles = {index: (color, dithers.get(name, 2)) for index, (name, color) in enumerate(colors.items(), start=1)}
    save_picture(picture, png_path, styles, 1200, 800)
    print(f"layout_image: wrote {png_path}")

if __name__ == "__main__":
    main()
