import re
import sys

import klayout.db as db

technology = db.Technology()
technology.load(lyt_file)
options = technology.load_layout_options

# the .lyt names its LEF relative to the DEF's folder, and a DEF streamed from elsewhere then loses its vias.
# The cells' LEFs give their sizes, without which every flipped cell lands a row height off its place
options.lefdef_config.lef_files = lef_files.split()

# the routed design; its cells come in empty, to be filled from their layouts
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cell layouts from the kit, copied unchanged into the empty cells of their names
for path in cell_gds.split():
    layout.read(path)

# every placed cell must now have a layout, but the macros that ship none
empty = set()
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not re.fullmatch(allow_empty, cell.name):
        empty.add(cell.name)
if empty:
    sys.exit(f"stream_gds: no layout for {len(empty)} cells: {', '.join(sorted(empty)[:10])}")

# the kit's files hold many cells the design does not use
for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    cell.prune_cell()

layout.write(gds_file)
print(f"stream_gds: {top.name} written to {gds_file} with {len(list(top.called_cells()))} cells")
