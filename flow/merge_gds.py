# ----------------------------------------------------------------------------
# merge_gds.py : GDS of the routed layout with the cells' layout
# ----------------------------------------------------------------------------
# Run in KLayout: klayout -zz -rd views_file=VIEWS -rd def_file=DEF -rd gds_file=GDS -r merge_gds.py
# VIEWS lists the technology file, the LEFs, the cell GDS files and the
# masters that have no layout, one "kind path" a line.

import fnmatch
import sys

import pya

views = {"lyt": [], "lef": [], "gds": [], "abstract": []}
with open(views_file) as listing:
    for line in listing:
        if line.strip():
            kind, value = line.split(None, 1)
            views[kind].append(value.strip())

# =============================================================================
# Design from the DEF
# =============================================================================

technology = pya.Technology()
technology.load(views["lyt"][0])
options = technology.load_layout_options
options.lefdef_config.lef_files = views["lef"]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# =============================================================================
# Cell layouts
# =============================================================================

# Cells from the DEF stand empty until their GDS fills them. Every other cell
# of the GDS libraries is dropped again.
used = {layout.cell(index).name for index in top.each_child_cell()}
for path in views["gds"]:
    layout.read(path)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in views["abstract"]):
        empty.append(cell.name)
if empty:
    print("merge_gds: cells without layout: " + " ".join(sorted(empty)))
    sys.exit(1)

layout.write(gds_file)
print("merge_gds: %s, %d cells under %s" % (gds_file, len(used), top.name))
