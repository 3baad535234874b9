import re
import sys

import pya

# Paths come from the command line (klayout -rd name=value), so the LEF and map files
# never depend on the folder that the DEF sits in.
def_file = globals()["def_file"]
gds_file = globals()["gds_file"]
top = globals()["top"]
lyt = globals()["lyt"]
layer_map = globals()["layer_map"]
lefs = globals()["lefs"].split()
gds_inputs = globals()["gds_inputs"].split()
empty_allowed = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

# LAYOUT FROM THE DEF
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
if not layout.has_cell(top):
    print(f"STREAM FAIL {def_file} has no cell {top}")
    sys.exit(1)
top_index = layout.cell(top).cell_index()

# CELL LAYOUTS
# The abstracts that the DEF brought in are emptied and filled from the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_inputs:
    layout.read(gds)

# TOP CELL ONLY
final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top)
final_top.copy_tree(layout.cell(top))
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not empty_allowed.match(cell.name):
        print(f"STREAM FAIL cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"STREAM FAIL orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)
final.write(gds_file)
print(f"stream: {gds_file}, {final.cells()} cells")
