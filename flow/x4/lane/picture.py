"""Picture of the routed lane from its GDS, for runs/ and the README."""

import sys

import klayout.db as db
import klayout.lay as lay

gds, picture = sys.argv[1:3]

view = lay.LayoutView()
view.load_layout(gds, False)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")
view.max_hier()

# Metal2 to TopMetal1 by their GDS numbers. Fill, the cells' inner layers
# and Metal1 would hide the routing at this size.
layers = [
    ("Metal2", 10, 0xd04040),
    ("Metal3", 30, 0x40a040),
    ("Metal4", 50, 0x4060d0),
    ("Metal5", 67, 0xc0a020),
    ("TopMetal1", 126, 0x909090),
]
view.clear_layers()
for name, number, color in layers:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.name = name
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)

# Image height from the outline, 480 pixels wide
view.zoom_fit()
box = view.active_cellview().layout().top_cell().dbbox()
height = round(480 * box.height() / box.width())
view.save_image_with_options(picture, 480, height, 0, 0, 0, db.DBox(), False)
