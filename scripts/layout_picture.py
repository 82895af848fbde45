import argparse
import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

KINDS = [
    ("tap", re.compile(r"^TAPCELL"), 0x404040),
    ("clock gate", re.compile(r"^ICG"), 0xe00000),
    ("flop", re.compile(r"^(SDF|DFF)"), 0x3060c0),
    ("buffer", re.compile(r"^(BUF|INV|HB)"), 0x40a040),
    ("logic", re.compile(r"."), 0xb0b0b0),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=600)
    args = parser.parse_args()

    # KIT VIEWS
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.join(platform, "asap7_tech_1x_201209.lef")] + sorted(
        glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (200/0)"

    placed = db.Layout()
    placed.read(args.def_file, options)
    top = placed.top_cell()

    # PICTURE LAYOUT
    # One layer a kind of cell, then the supply straps and pins above them.
    picture = db.Layout()
    picture.dbu = placed.dbu
    canvas = picture.create_cell("TILE")
    layers = {name: picture.layer(number, 0) for number, (name, _, _) in enumerate(KINDS)}
    for instance in top.each_inst():
        master = instance.cell.name
        if master.startswith("VIA"):
            continue
        for name, pattern, _ in KINDS:
            if pattern.match(master):
                canvas.shapes(layers[name]).insert(instance.bbox())
                break
    overlays = [("M6 (22/0)", 0xc8a060), ("M5.PIN (20/2)", 0xff0000)]
    for index, (source, _) in enumerate(overlays):
        target = picture.layer(100 + index, 0)
        canvas.shapes(target).insert(top.shapes(placed.find_layer(db.LayerInfo.from_string(source))))
    canvas.shapes(picture.layer(200, 0)).insert(top.bbox())

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    view.max_hier()
    view.add_missing_layers()
    colors = {(number, 0): color for number, (_, _, color) in enumerate(KINDS)}
    colors.update({(100 + index, 0): color for index, (_, color) in enumerate(overlays)})
    colors[(200, 0)] = 0x000000
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        info = db.LayerInfo.from_string(properties.source.split("@")[0])
        color = colors.get((info.layer, info.datatype), 0x000000)
        properties.fill_color = properties.frame_color = color
        properties.dither_pattern = 1 if info.layer == 200 else 0
        properties.width = 1
        view.set_layer_properties(layer, properties)
        layer.next()
    view.zoom_fit()
    box = top.dbbox()
    view.save_image(args.png_file, args.width, int(args.width * box.height() / box.width()))


if __name__ == "__main__":
    main()
