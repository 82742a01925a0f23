import os
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(name) for name in lefs.split()]
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = [os.path.abspath(name) for name in cells.split()]

# Cells come from their GDS only: a LEF abstract drawn into the stream would put its obstructions in as metal.
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# EMPTY CELLS
# A placed cell without a layout is an error, apart from the fillers' and taps' own empty views.
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith(("FILLER", "TAPCELL")):
        empty.append(cell.name)
if empty:
    print("stream: cells without a layout: " + " ".join(sorted(empty)))
    sys.exit(1)

layout.write(out)
print("stream: wrote %s, top cell %s, %d cells" % (out, top.name, layout.cells()))
