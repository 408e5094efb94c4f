import re
import sys

import pya

# SETTINGS FROM MAKE
# design, out, tech, lefs and cells come in as KLayout's -rd variables.
lefs = lefs.split()
cells = cells.split()

# DEF WITH THE PLATFORM'S LAYER MAP
# The LEF files are named by absolute path. The technology file names them relative to the DEF's
# folder, and a DEF read from elsewhere would lose its vias with only a warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = True

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cells()[0]

# CELL LAYOUTS
# Cells keep only the kit's own drawing, not their LEF abstracts. Vias and fill made from the DEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
        cell.clear()
for path in cells:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top.name).copy_tree(top)

# CHECKS
# The kit's SRAM macros have no layout and stay empty cells. Any other empty cell is an error.
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not re.match(r"fakeram", cell.name):
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != top.name and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is not placed")
        errors += 1

# Without timestamps the same layout always streams to the same bytes.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
merged.write(out, save)
print(f"GDS {out}: {sum(1 for _ in merged.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
