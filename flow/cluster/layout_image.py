import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
extra_lefs = [os.path.abspath(lef) for lef in sys.argv[3:]]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + extra_lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")

# tiles by their M6 obstruction, cell outlines, the keep-out, then pins
view.clear_layers()
layers = [
    ("31/0", 0x8fa8c8, 0x8fa8c8),
    ("22/3", 0xcfe3d0, 0x5a8a5c),
    ("32/0", 0xf0c040, 0xc09000),
    ("20/2", 0xb03050, 0xb03050),
    ("18/2", 0xb03050, 0xb03050),
]
for source, fill, frame in layers:
    props = lay.LayerProperties()
    props.source = source + "@1"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = 0
    # the die's own outline stays out, so that the cells show
    if source == "31/0":
        props.lower_hier_level = 1
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image(png_file, 1200, 680)
