import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
def_file = sys.argv[1]
png_file = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

# LEF VIEWS
lef_dir = os.path.join(platform, "lef")
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir))
         if name.startswith("asap7sc7p5t_28_") or name == "fakeregfile_128x64.lef"]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.read_lef_with_def = False
config.lef_files = lefs
config.produce_cell_outlines = True
config.produce_placement_blockages = False

# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()

# The upper supply straps hide the cells, so only the layers named on the command line are shown.
shown = sys.argv[4].split(",") if len(sys.argv) > 4 else None
if shown:
    layout = view.cellview(0).layout()
    for layer in view.each_layer():
        info = layout.get_info(layer.layer_index()) if layer.layer_index() >= 0 else None
        name = info.name if info and info.name else ""
        layer.visible = any(name.startswith(prefix) for prefix in shown)
box = view.cellview(0).cell.dbbox()
height = int(width * box.height() / box.width())
view.resize(width, height)
view.zoom_box(box)
view.save_image(png_file, width, height)
