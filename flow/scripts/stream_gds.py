import os
import re
import sys

import pya

# names come from klayout -rd
lef_files = lefs.split()
cell_gds = layouts.split()

# the technology's LEF list counts from the DEF's folder, so the LEFs are named here with full paths
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech_file)), "sg13g2.map")

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# cell abstracts from the LEFs give way to the real layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# the SRAM's edge and corner cells are drawn empty in its own layout
empty_allowed = re.compile(r"RM_IHPSG13_2P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not empty_allowed.match(cell.name):
        print(f"cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"cell {cell.name} is not placed")
        errors += 1

labels = 0
layers = {}
for index in result.layer_indexes():
    info = result.get_info(index)
    shapes = 0
    for shape in result.cell(top).shapes(index).each():
        shapes += 1
        if shape.is_text():
            labels += 1
    if shapes:
        layers[f"{info.layer}/{info.datatype}"] = shapes
print(f"top cell {top}: {labels} labels; shapes by layer {layers}")
print(f"{len(list(result.each_cell()))} cells")

result.write(gds_file)
sys.exit(1 if errors else 0)
