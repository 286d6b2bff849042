# ============================================================================
# gds.py : final GDS streamed from the DEF with KLayout
# ============================================================================

import os
import sys

import klayout.db as db

design = os.environ["DESIGN"]
build = os.environ["BUILD"]
pdk = os.path.join(os.environ["PDK_ROOT"], "sky130A")
cells = os.environ["SRAM_CELLS"].split()

# GDS_STEM names another database's DEF and GDS, such as the I/O revision's.
stem = os.environ.get("GDS_STEM", os.path.join(build, "final", design))
def_file = stem + ".def"
gds_file = stem + ".gds"

# LEF files by absolute path: the platform's .lyt names them relative to the
# DEF's folder, and a DEF read from elsewhere then loses its vias silently.
lef_files = [os.environ["TECH_LEF"], os.environ["CELL_LEF"]]
lef_files += [os.path.abspath(os.path.join(build, "lef", cell + "_antenna.lef")) for cell in cells]
cell_gds = [os.path.join(pdk, "libs.ref", "sky130_fd_sc_hd", "gds", "sky130_fd_sc_hd.gds")]
cell_gds += [os.path.join(pdk, "libs.ref", "sky130_sram_macros", "gds", cell + ".gds") for cell in cells]
for path in lef_files + cell_gds:
    if not os.path.isfile(path):
        sys.exit(f"gds.py: {path} is missing")

# ---------------------------------------------------------------- read DEF
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(pdk, "libs.tech", "klayout", "tech", "sky130A.map")
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.dbu = 0.001
lefdef.produce_via_geometry = True
lefdef.produce_pins = True
lefdef.produce_lef_pins = True
lefdef.produce_labels = True
lefdef.produce_lef_labels = True
lefdef.produce_routing = True
lefdef.produce_special_routing = True
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_cell_outlines = False
lefdef.produce_fills = False
lefdef.via_cellname_prefix = "VIA_"

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds.py: no cell {design} in {def_file}")

# ---------------------------------------------------------------- merge cells
# The LEF abstracts are emptied and the kit's layouts read over them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

# ---------------------------------------------------------------- write
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)

empty = [cell.name for cell in output.each_cell() if cell.is_empty()]
orphans = [cell.name for cell in output.each_cell()
           if cell.name != design and cell.parent_cells() == 0]
if empty or orphans:
    sys.exit(f"gds.py: cells without layout {empty[:10]}, orphan cells {orphans[:10]}")

output.write(gds_file)
print(f"{gds_file}: {sum(1 for _ in output.each_cell())} cells")
