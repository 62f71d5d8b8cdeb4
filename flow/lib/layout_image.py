import sys

import klayout.db as db
import klayout.lay as lay

shapes_file, png_file = sys.argv[1], sys.argv[2]

# unit colours; the rest grey
colors = {
    "PE": 0xd9534f,
    "crossbar": 0x4a7fc1,
    "FIFO": 0x5cb85c,
    "retiming": 0xf0ad4e,
    "output": 0x9b59b6,
    "ring": 0x17a2b8,
    "configuration": 0x8d6e63,
    "other": 0xb0b0b0,
    "M5": 0x2e7d32,
    "M6": 0x7b1fa2,
    "pin": 0x000000,
}

order = ["other", "FIFO", "retiming", "output", "crossbar", "ring", "configuration", "PE", "M5", "M6", "pin"]

layout = db.Layout()
top = layout.create_cell("tile")
layers = {key: layout.layer(number + 1, 0) for number, key in enumerate(order)}
outline = layout.layer(100, 0)
with open(shapes_file) as lines:
    for line in lines:
        kind, label, *box = line.split()
        if kind == "die":
            layout.dbu = 1.0 / int(box[4])
            top.shapes(outline).insert(db.Box(*map(int, box[:4])))
            continue
        key = label if kind in ("cell", "strap") else "pin"
        top.shapes(layers[key]).insert(db.Box(*map(int, box)))

layout_file = shapes_file.rsplit(".", 1)[0] + ".image.oas"
layout.write(layout_file)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(layout_file, False)
view.max_hier()
view.clear_layers()

for number, key in enumerate(order):
    props = lay.LayerProperties()
    props.source = f"{number + 1}/0@1"
    props.fill_color = colors[key]
    props.frame_color = colors[key]
    props.dither_pattern = 0
    props.transparent = key in ("M5", "M6")
    view.insert_layer(view.end_layers(), props)
props = lay.LayerProperties()
props.source = "100/0@1"
props.frame_color = 0x000000
props.dither_pattern = 1
view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image(png_file, 800, 800)
