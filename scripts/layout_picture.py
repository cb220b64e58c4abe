import os

import klayout.db
import klayout.lay

# LAYOUT PICTURE
# The final GDS at a width of 900 pixels, with the kit's layer colours and the fill hidden.
gds = os.environ["HONDO_GDS"]
picture = os.environ["HONDO_PICTURE"]

view = klayout.lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(os.environ["HONDO_LYP"])
view.max_hier()
view.zoom_fit()

layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
width = 900
height = int(width * box.height() / box.width())
view.save_image(picture, width, height)
print(f"{picture}: {width} x {height} pixels, {os.path.getsize(picture)} bytes")
