"""Picture of the placed chip from its DEF, for runs/ and the README."""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1:3]
lane_lef = sys.argv[3]

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
srams = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
lefs = [
    os.path.join(platform, "sg13g2_tech.lef"),
    os.path.join(platform, "sg13g2_stdcell.lef"),
    os.path.join(platform, "sg13g2_io.lef"),
    os.path.join(platform, "bondpad_70x70.lef"),
    os.path.abspath(lane_lef),
] + [os.path.join(srams, name) for name in sorted(os.listdir(srams)) if name.endswith(".lef")]

# KLayout keeps the cells of the LEF files as empty ghost cells, placed by
# their sizes. Each gets its outline, from the size that its LEF gives.
sizes = {}
for path in lefs:
    with open(path) as stream:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", stream.read(), re.M | re.S):
            sizes[name] = (float(width), float(height))

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
for switch in ("produce_pins", "produce_lef_pins", "produce_obstructions", "produce_blockages",
               "produce_routing", "produce_special_routing", "produce_via_geometry", "produce_labels",
               "produce_lef_labels", "produce_placement_blockages", "produce_regions", "produce_cell_outlines"):
    setattr(config, switch, False)

layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()
outline = layout.layer(1, 0)
for cell in layout.each_cell():
    if cell.name in sizes:
        width, height = sizes[cell.name]
        cell.shapes(outline).insert(db.DBox(0, 0, width, height))
        cell.clear_insts()
        cell.ghost_cell = False

# Macros and pads get a layer each on top, drawn from their instances'
# outlines, so that the standard cells alone show the cell density.
classes = {"lanes": layout.layer(2, 0), "srams": layout.layer(3, 0), "pads": layout.layer(4, 0),
           "die": layout.layer(5, 0)}
for instance in top.each_inst():
    name = instance.cell.name
    if name == "uruk_lane_x4":
        kind = "lanes"
    elif name.startswith("RM_IHPSG13"):
        kind = "srams"
    elif name.startswith("sg13g2_IOPad") or name.startswith("sg13g2_Corner") or name.startswith("bondpad"):
        kind = "pads"
    else:
        continue
    top.shapes(classes[kind]).insert(instance.bbox())
top.shapes(classes["die"]).insert(top.bbox())
layout.write(os.path.splitext(picture)[0] + ".oas")

view = lay.LayoutView()
view.load_layout(os.path.splitext(picture)[0] + ".oas", False)
os.remove(os.path.splitext(picture)[0] + ".oas")
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")
view.max_hier()

# Standard cells as a light fill, macros and pads as framed boxes
styles = [
    ("cells", "1/0", 0x6080c0, 0x6080c0, 1),
    ("lanes", "2/0", 0xe0a040, 0xa06000, 5),
    ("srams", "3/0", 0xd05050, 0x901010, 5),
    ("pads", "4/0", 0x909090, 0x404040, 1),
    ("die", "5/0", 0xffffff, 0x000000, 1),
]
view.clear_layers()
for name, source, fill, frame, pattern in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{source}@1"
    properties.name = name
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.transparent = True
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image_with_options(picture, 800, 800, 0, 0, 0, db.DBox(), False)
