# Stream a level's DEF to GDS with the cells' layouts merged in
# klayout -zz -r flow/gds.py -rd def=... -rd out=... -rd top=... -rd tech=LYT
#     -rd lefs="..." -rd gds="..." [-rd allow_empty=REGEX]
import re
import sys

import pya

def_file = globals()["def"]
lef_files = lefs.split()
gds_files = gds.split()
empty_pattern = re.compile(globals().get("allow_empty", "") or "$^")

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cells from the LEFs are empty frames: clear them and read the real layouts.
# The router's vias come in as VIA_ cells and stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds_files:
    layout.read(name)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if empty_pattern.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays an empty cell")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
for cell in result.each_cell():
    if cell.name != top and cell.parent_cells() == 0:
        print(f"gds: ERROR orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

result.write(out)
print(f"gds: wrote {out} with {result.cells()} cells")
