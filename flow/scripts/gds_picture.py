# ============================================================================
# gds_picture.py : small picture of a routed GDS, for the run records
# ============================================================================
# Usage: gds_picture.py GDS PNG [WIDTH]
# Draws the metals, met1 to met5, with the platform's layer colours and the
# hierarchy expanded, and writes a PNG.

import os
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) < 3:
    sys.exit("usage: gds_picture.py GDS PNG [WIDTH]")
gds, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
if not os.path.isfile(gds):
    sys.exit(f"gds_picture.py: {gds} is missing")
properties = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "sky130hd.lyp")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(properties)
view.max_hier()
metals = {(68, 20), (69, 20), (70, 20), (71, 20), (72, 20)}
layout = view.cellview(0).layout()
it = view.begin_layers()
while not it.at_end():
    node = it.current()
    info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
    node.visible = bool(info) and (info.layer, info.datatype) in metals
    view.set_layer_properties(it, node)
    it.next()
view.zoom_fit()

box = layout.top_cell().dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(png, width, height)
print(f"gds_picture.py: {png}, {width} x {height} pixels of {box.width():.1f} x {box.height():.1f} um")
