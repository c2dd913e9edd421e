# GDS of a block from its DEF and the layouts of its cells, run by KLayout
# with -rd def_file, gds, tech, lefs, cells, allow_empty (comma lists) and top.

import os
from fnmatch import fnmatch

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# The technology file names its LEF relative to where the flow ran, so the
# LEF files are given here with their full paths, or the vias are lost.
# A relative path would be taken from the DEF's folder, and a block whose
# LEF is not found is placed as an empty cell of no size, so a mirrored
# block lands one width off its place.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split(",")]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
block = layout.cell(top)
if block is None:
    raise RuntimeError(f"merge_gds: no cell {top} in {def_file}")

# The DEF reader draws each cell from its LEF. Those outlines are cleared,
# vias aside, and the cells' own layouts are read over them by name. The
# cleared cells are marked as ghosts, which a file fills, while a cell that
# already has a layout keeps it: a block's GDS also holds the standard
# cells and vias, and they are not drawn twice.
for cell in layout.each_cell():
    if cell.cell_index() != block.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        cell.ghost_cell = True
read_options = pya.LoadLayoutOptions()
read_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in cells.split(","):
    layout.read(path, read_options)

allowed = [pattern for pattern in allow_empty.split(",") if pattern]
empty = []
for index in block.each_child_cell():
    cell = layout.cell(index)
    if not cell.is_empty():
        continue
    if any(fnmatch(cell.name, pattern) for pattern in allowed):
        cell.ghost_cell = False
    else:
        empty.append(cell.name)
if empty:
    raise RuntimeError(f"merge_gds: no layout for {', '.join(sorted(empty)[:10])}")

# Only the block and what it places go into the file.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(block)
# No time stamps, so that a rebuild from the same database gives the same file.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(gds, options)
print(f"merge_gds: {gds} with {len(list(block.each_child_cell()))} cells")
