import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("cell-box-visible", "false")

# placed cells as outlines, then rails, straps and pins by layer
view.clear_layers()
layers = [
    ("31/0", 0xd8d8d8, 0x909090),
    ("12/0", 0x9db3c8, 0x9db3c8),
    ("14/0", 0x4f7fb0, 0x4f7fb0),
    ("20/0", 0x30a050, 0x30a050),
    ("22/0", 0xb03050, 0xb03050),
    ("18/2", 0xd08020, 0xd08020),
    ("20/2", 0xd08020, 0xd08020),
]
for source, fill, frame in layers:
    props = lay.LayerProperties()
    props.source = source + "@1"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image(png_file, 900, 900)
