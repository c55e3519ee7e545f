# GDS of a level from its DEF, with its cells, memories and partitions merged
import re
import sys

import pya

technology = pya.Technology()
technology.load(globals()["tech"])
options = technology.load_layout_options
options.lefdef_config.map_file = globals()["map"]
# LEF paths in the technology file count from the DEF's folder, so the
# views are named in full here.
options.lefdef_config.lef_files = globals()["lefs"].split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(globals()["def"], options)
top_name = globals()["top"]
top_index = layout.cell(top_name).cell_index()

# The cells from LEF hold only pins and obstructions: clear them, keeping
# the vias and the metal fill that the DEF reader made.
for cell in layout.each_cell():
    if cell.cell_index() == top_index or cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        continue
    cell.clear()

for path in globals()["cells"].split():
    layout.read(path)

# A partition's own GDS carries copies of the kit's cells, which are
# already in place: only its new cells are taken.
skip_copies = pya.LoadLayoutOptions()
skip_copies.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in globals().get("blocks", "").split():
    layout.read(path, skip_copies)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(layout.cell(top_name))

# The memories' bit-cell arrays have no shapes of their own in the kit's GDS.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"stream: orphan cell {cell.name}")
        errors += 1

result.write(globals()["out"])
print(f"stream: wrote {globals()['out']} with {result.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
