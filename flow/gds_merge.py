# GDS of the final DEF, with the kit's cell layouts kept as instances
#
# klayout -zz -r flow/gds_merge.py -rd def_file=DEF -rd gds_file=GDS -rd tech=LYT \
#   -rd lef_files="LEF ..." -rd cell_gds="GDS ..." -rd allow_empty=REGEX

import re
import sys

import klayout.db as db

technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options

# LEF paths are given whole, because the technology file counts its own from
# the DEF's folder and would lose every via without more than a warning.
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 0
lefdef.macro_layout_files = cell_gds.split()
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells without a layout
# Only the macro may stay empty: it has no drawn view and is a black box.
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() and cell.child_cells() == 0:
        empty.append(cell.name)
unexpected = sorted(name for name in empty if not re.fullmatch(allow_empty, name))
if unexpected:
    print(f"gds_merge: cells without a layout: {' '.join(unexpected)}")
    sys.exit(1)

layout.write(gds_file)
print(f"gds_merge: {gds_file} with {layout.cells()} cells, {len(empty)} black boxes")
