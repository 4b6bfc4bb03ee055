# Streams a routed DEF with the layouts of its cells, run as klayout -b -r with -rd settings: in_def,
# top, out, tech (the kit's KLayout technology), lefs and gds (space-separated lists), and empty (a
# regular expression for cells that have no layout, whose outline alone is kept).
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# The technology names its LEF relative to the DEF's folder; the flow gives every LEF by its path.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top_cell = layout.cell(top)

# Cell views from the LEF give way to their layouts; the vias that the DEF made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)

allowed = re.compile(empty) if empty else None
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout and stays empty, as allowed")
        else:
            print(f"gds: {cell.name} has no layout")
            errors += 1
for cell in merged.top_cells():
    if cell.name != top:
        print(f"gds: {cell.name} is not placed in {top}")
        errors += 1

merged.write(out)
print(f"gds: {out} written with {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
