import sys

import klayout.lay as lay

gds_file, png_file = sys.argv[1], sys.argv[2]
width, height = int(sys.argv[3]), int(sys.argv[4])

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, True)
view.max_hier()
view.set_config("cell-box-visible", "false")

# routing layers M2 to M7 by the platform's layer map, lowest first; M7 is
# the top's own layer over the tiles
view.clear_layers()
layers = [
    ("20/0", 0x9db3c8),
    ("30/0", 0x4f7fb0),
    ("40/0", 0x30a050),
    ("50/0", 0xd08020),
    ("60/0", 0xb03050),
    ("70/0", 0x202020),
]
for source, colour in layers:
    props = lay.LayerProperties()
    props.source = source + "@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image(png_file, width, height)
