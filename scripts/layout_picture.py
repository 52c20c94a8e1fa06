import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw the boxes of scripts/layout_boxes.py as a small PNG.")
parser.add_argument("boxes")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=400)
arguments = parser.parse_args()

# one layer a kind, drawn in this order
styles = {
    "die": (0x000000, 0xffffff, 1),
    "core": (0x808080, 0xffffff, 1),
    "cell": (0x4a7fb5, 0x4a7fb5, 0),
    "tap": (0x9a9a9a, 0x9a9a9a, 0),
    "macro": (0xb5651d, 0xe8b27a, 0),
    "keepout": (0xc00000, 0xf0a0a0, 0),
    "pin": (0x008000, 0x008000, 0),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number + 1, 0) for number, kind in enumerate(styles)}
with open(arguments.boxes) as stream:
    for line in stream:
        kind, *numbers = line.split()
        x0, y0, x1, y1 = (float(number) for number in numbers)
        top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
for number, (kind, (frame, fill, pattern)) in enumerate(styles.items()):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@{index + 1}"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.set_config("cell-box-visible", "false")
view.zoom_fit()
box = view.box()
view.save_image(arguments.png_file, arguments.width, int(arguments.width * box.height() / box.width()))
