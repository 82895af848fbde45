import argparse
import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

KINDS = [
    ("tile", re.compile(r"^sdm_tile$"), 0xd8c8a0),
    ("register file", re.compile(r"^fakeregfile"), 0xa040c0),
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
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=700)
    args = parser.parse_args()

    # VIEWS
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.join(platform, "asap7_tech_1x_201209.lef")] + sorted(
        glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))) + [
        os.path.abspath(lef) for lef in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (200/0)"
    placed = db.Layout()
    placed.read(args.def_file, options)
    top = placed.top_cell()

    # CELLS BY KIND
    picture = db.Layout()
    picture.dbu = placed.dbu
    canvas = picture.create_cell("TOP")
    layers = {name: picture.layer(number, 0) for number, (name, _, _) in enumerate(KINDS)}
    for instance in top.each_inst():
        master = instance.cell.name
        if master.startswith("VIA"):
            continue
        for name, pattern, _ in KINDS:
            if pattern.match(master):
                canvas.shapes(layers[name]).insert(instance.bbox())
                break
    canvas.shapes(picture.layer(200, 0)).insert(top.bbox())

    # IMAGE
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    view.max_hier()
    view.add_missing_layers()
    colours = {(number, 0): colour for number, (_, _, colour) in enumerate(KINDS)}
    colours[(200, 0)] = 0x000000
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        info = db.LayerInfo.from_string(properties.source.split("@")[0])
        colour = colours.get((info.layer, info.datatype), 0x000000)
        properties.fill_color = properties.frame_color = colour
        properties.dither_pattern = 1 if info.layer == 200 else 0
        properties.width = 1
        view.set_layer_properties(layer, properties)
        layer.next()
    view.zoom_fit()
    box = top.dbbox()
    view.save_image(args.png_file, args.width, int(args.width * box.height() / box.width()))


if __name__ == "__main__":
    main()
