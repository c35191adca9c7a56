import os
import re
import sys

import pya

top_name = os.environ["TOP"]
lef_files = [os.environ["KIT_TECH_LEF"], os.environ["KIT_CELL_LEF"]] + os.environ["SRAM_LEF"].split()
kit_dir = os.environ["KIT_DIR"]

# READ THE LAYOUT
# The LEF and map paths are given whole, because the .lyt's own paths count from the DEF's folder and
# a DEF read from elsewhere silently loses its vias.
technology = pya.Technology()
technology.load(os.environ["FINISH_KLAYOUT_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.map_file = os.path.join(kit_dir, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821, given with -rd
top = layout.cell(top_name)

# CELL LAYOUTS
# The cells that LEF gave are emptied and filled again from the kit's GDS. Via cells stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in os.environ["FINISH_GDS"].split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)

# The kit's SRAM layouts hold some BITKIT cells that are empty by design.
empty_by_design = re.compile(r"RM_IHPSG13_2P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not empty_by_design.match(cell.name):
        print(f"ERROR {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"ERROR {cell.name} is not placed")
        errors += 1

result.write(out_file)  # noqa: F821, given with -rd
print(f"wrote {out_file} with {result.cells()} cells, {errors} errors")  # noqa: F821
sys.exit(1 if errors else 0)
