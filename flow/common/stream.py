# GDS of a routed DEF, with the kit's cell layouts merged in
#
#   klayout -b -r flow/common/stream.py -rd design=NAME -rd def_file=F.def -rd tech_file=KIT.lyt \
#       -rd lef_files="TECH.lef CELLS.lef ..." -rd gds_files="CELLS.gds ..." -rd allow_empty=REGEX -rd out_file=F.gds

import re
import sys

import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options

# The technology file names its LEF relative to the DEF's folder, and a DEF streamed
# from elsewhere would lose its vias. Every LEF is given by its full path instead.
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    print(f"stream: no cell {design} in {def_file}")
    sys.exit(1)

# Cells from LEF are emptied, then filled from the kit's GDS by name. Vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

errors = 0
empty_allowed = re.compile(allow_empty) if allow_empty else None
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index():
        continue
    if cell.is_empty():
        if empty_allowed and empty_allowed.match(cell.name):
            print(f"stream: {cell.name} has no layout in the kit and stays an empty cell")
        else:
            print(f"stream: {cell.name} has no layout")
            errors += 1
    elif cell.parent_cells() == 0:
        print(f"stream: {cell.name} is placed nowhere")
        errors += 1

vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA_"))
if vias == 0:
    print("stream: no via cells; the LEF files were not read")
    errors += 1

merged.write(out_file)
print(f"stream: {sum(1 for _ in merged.each_cell())} cells, {vias} via cells, {errors} errors")
sys.exit(1 if errors else 0)
