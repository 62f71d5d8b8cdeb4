import re
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, png_file = sys.argv[1], sys.argv[2]
width, height = int(sys.argv[3]), int(sys.argv[4])
spare_table = sys.argv[5] if len(sys.argv) > 5 else None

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

# Spare groups, read from the generated table of doc/spare_groups.tcl, are
# outlined 2 um outside their boxes so that they show at this scale.
if spare_table:
    spans = re.findall(r"^     - ([0-9.]+) to ([0-9.]+)$", open(spare_table).read(), re.M)
    if not spans or len(spans) % 2:
        sys.exit(f"route_image: no group boxes in {spare_table}")
    layout = view.active_cellview().layout()
    top = view.active_cellview().cell
    marker = layout.layer(db.LayerInfo(999, 0))
    for (x1, x2), (y1, y2) in zip(spans[0::2], spans[1::2]):
        box = db.DBox(float(x1) - 2, float(y1) - 2, float(x2) + 2, float(y2) + 2)
        top.shapes(marker).insert(db.DPath([box.p1, db.DPoint(box.right, box.bottom), box.p2, db.DPoint(box.left, box.top), box.p1], 0.8))
    props = lay.LayerProperties()
    props.source = "999/0@1"
    props.fill_color = 0xff0000
    props.frame_color = 0xff0000
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
    print(f"route_image: {len(spans) // 2} spare groups marked")

view.zoom_fit()
view.save_image(png_file, width, height)
