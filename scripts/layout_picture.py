import os
import sys

import klayout.db as db
import klayout.lay as lay

gds = os.environ["PICTURE_GDS"]
png = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "1800"))

# LAYERS
# Only the signal metals M1 to M7 and the die outline are drawn, so that the picture shows
# the wiring rather than the transistor layers and the M8 and M9 straps above them.
metals = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
colours = {"M1": 0x9e9e9e, "M2": 0x1f77b4, "M3": 0x2ca02c, "M4": 0xff7f0e,
           "M5": 0xd62728, "M6": 0x9467bd, "M7": 0x8c564b}

layout = db.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"{gds} has {len(tops)} top cells, not one")
top = tops[0]

view = lay.LayoutView()
index = view.load_layout(gds, True)
view.max_hier()
view.clear_layers()
for name, number in metals.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@{index + 1}"
    props.fill_color = colours[name]
    props.frame_color = colours[name]
    props.dither_pattern = 0
    props.name = name
    view.insert_layer(view.end_layers(), props)
outline = lay.LayerPropertiesNode()
outline.source = f"235/5@{index + 1}"
outline.frame_color = 0x000000
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)
view.set_config("background-color", "#ffffff")
view.zoom_fit()
box = top.dbbox()
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
print(f"picture {png} {width} x {height} of {top.name}, {box.width():.1f} x {box.height():.1f} um")
