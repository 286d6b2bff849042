# ============================================================================
# picture.py : layout and congestion pictures of the placed design
# ============================================================================

import csv
import os
import sys

import klayout.db as db
import klayout.lay as lay

build = sys.argv[1]
reports = os.path.join(build, "reports")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
sram_lefs = [os.path.join(os.environ["SRAM_DIR"], "lef", cell + ".lef")
             for cell in os.environ["SRAM_CELLS"].split()]

# ---------------------------------------------------------------- layout
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
                    os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef")] + sram_lefs

layout = db.Layout()
layout.read(os.path.join(build, "6_place.def"), options)
top = layout.top_cell()
macros = [inst.bbox() for inst in top.each_inst() if inst.cell.name.startswith("sky130_sram")]
cells = [inst.bbox() for inst in top.each_inst() if not inst.cell.name.startswith("sky130_sram")]


def show(target, source, colour, dither):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = dither
    target.insert_layer(target.end_layers(), node)


def render(shapes, styles, name):
    """Writes a picture of boxes, one list of boxes for each style."""
    picture = db.Layout()
    picture.dbu = layout.dbu
    cell = picture.create_cell("picture")
    for index, boxes in enumerate(shapes):
        target = cell.shapes(picture.layer(index + 1, 0))
        for box in boxes:
            target.insert(box)
    path = os.path.join(build, name + ".gds")
    picture.write(path)
    view = lay.LayoutView()
    view.load_layout(path, True)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    for index, (colour, dither) in enumerate(styles):
        show(view, f"{index + 1}/0", colour, dither)
    view.max_hier()
    view.zoom_fit()
    view.save_image(os.path.join(reports, name + ".png"), 1200, 760)
    print(name + ".png written")


# placed cells, macros and the die
render([[top.bbox()], cells, macros],
       [(0x000000, 1), (0x8aa0b8, 0), (0x304878, 0)], "layout")

# ---------------------------------------------------------------- congestion
# Routing cells coloured by usage over capacity on met1 to met4, with the
# macro outlines on top.
path = os.path.join(reports, "congestion.csv")
if not os.path.exists(path):
    print("no congestion map: run the global route probe first")
    sys.exit(0)

grades = [(0.50, 0x2040a0), (0.70, 0x20a040), (0.85, 0xe0c020), (1.00, 0xe07010), (1e9, 0xd01010)]
graded = [[] for _ in grades]
with open(path) as file:
    for row in csv.DictReader(file):
        capacity = float(row["capacity"])
        usage = float(row["usage"])
        if capacity == 0 and usage == 0:
            continue
        ratio = usage / capacity if capacity else 1e9
        index = next(i for i, (limit, _) in enumerate(grades) if ratio <= limit)
        graded[index].append(db.Box(int(row["x0"]), int(row["y0"]), int(row["x1"]), int(row["y1"])))

render(graded + [macros], [(colour, 0) for _, colour in grades] + [(0x000000, 1)], "congestion")
