import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file, gds_file = sys.argv[1:3]

# READER
# The platform's layer map and reader settings, with every LEF given by its full path: paths in the technology
# file count from the DEF's folder, and a LEF that is not found costs the vias with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")
] + [os.path.join(platform, "lef", "fakeram_256x64.lef")]

# Cells stay instances of the library's own layouts: the reader draws nothing from LEF and leaves a named
# cell that the GDS files fill.
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
for gds in cell_gds:
    layout.read(gds)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# The kit ships the SRAM as LEF and Liberty only, so its cell stays empty, as the kit gives it.
allowed_empty = re.compile(r"fakeram_.*")
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() or cell.is_ghost_cell():
        if not allowed_empty.fullmatch(cell.name):
            missing.append(cell.name)
if missing:
    sys.exit(f"stream: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

layout.write(gds_file)
print(f"stream: {top.name} with {sum(1 for _ in top.each_inst())} instances written to {gds_file}")
