import sys

import pya

# klayout -zz -rd names: top, def_file, lef_files, gds_files, tech_file, out_file
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# cell views from the LEF give way to the cells' own GDS
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

empty = [cell.name for cell in merged.each_cell() if cell.is_empty()]
orphans = [cell.name for cell in merged.each_cell() if cell.name != top and cell.parent_cells() == 0]

# pin shapes of the top cell also on the drawing datatype, so that wires from a parent reach them
pins = 0
merged_top = merged.cell(top)
for index in merged.layer_indexes():
    info = merged.get_info(index)
    if info.datatype == 16:
        target = merged.layer(info.layer, 20)
        for shape in merged_top.shapes(index).each():
            merged_top.shapes(target).insert(shape)
            pins += 1

merged.write(out_file)
print(f"gds: {out_file}, {pins} pin shapes copied to datatype 20")
for name in empty:
    print(f"gds: cell {name} has no layout")
for name in orphans:
    print(f"gds: cell {name} is not placed")
if empty or orphans:
    sys.exit(1)
