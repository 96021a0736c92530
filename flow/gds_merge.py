import fnmatch
import sys

import pya

# INPUTS
# Given as -rd NAME=VALUE; lists are separated by spaces.
lef_files = lefs.split()
gds_files = gds.split()
empty_allowed = allow_empty.split()

# LAYOUT FROM DEF
# Macros are read as empty cells by name, so that each takes its drawing from the kit's
# GDS and never the LEF's abstract.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.macro_resolution_mode = 2
options.lefdef_config.lef_files = lef_files
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL DRAWINGS
for path in gds_files:
    layout.read(path)

# A macro that is allowed no drawing is written as an empty cell, not a dangling reference.
missing = []
for cell in layout.each_cell():
    if not cell.is_ghost_cell():
        continue
    if any(fnmatch.fnmatch(cell.name, pattern) for pattern in empty_allowed):
        cell.ghost_cell = False
    else:
        missing.append(cell.name)
if missing:
    print("gds_merge: no drawing for " + " ".join(sorted(missing)))
    sys.exit(1)

# OUTPUT
# Only the block and what it instantiates; the libraries' unused cells stay out.
for cell_index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.delete_cell_rec(cell_index)
layout.write(output)
print("gds_merge: wrote %s with %d cells" % (output, layout.cells()))
