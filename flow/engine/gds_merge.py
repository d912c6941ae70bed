# ============================================================================
# gds_merge.py : engine DEF, cell, tile and SRAM layouts into one GDS
# ============================================================================

# Run as: klayout -zz -r flow/engine/gds_merge.py -rd def_in=FILE -rd gds_out=FILE
#   -rd tech=LYT -rd lefs="TECH.lef CELLS.lef ..." -rd cell_gds="CELLS.gds ..."
#   -rd black_boxes="MASTER ..."
# The LEF files are given by full path, since the technology file's own
# list counts from the DEF's folder and loses the vias elsewhere.

import os
import sys

import pya

def_file = os.path.abspath(def_in)
out_file = os.path.abspath(gds_out)
lef_files = [os.path.abspath(path) for path in lefs.split()]
cell_files = [os.path.abspath(path) for path in cell_gds.split()]
black_box_masters = black_boxes.split()

technology = pya.Technology()
technology.load(os.path.abspath(tech))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
# Cells come from their GDS, never from their LEF views
options.lefdef_config.macro_resolution_mode = 2
options.lefdef_config.macro_layout_files = cell_files

layout = pya.Layout()
layout.read(def_file, options)

top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"gds_merge: {len(top)} top cells in {def_file}")
top = top[0]

# The kit's SRAM has a LEF view and no layout, so its cell stays empty, as
# a black box at its placed outline. Drawing the view's 24 nm pin squares
# as metal would put shapes into the GDS that no SRAM layout has, and that
# break the M4 width and end-to-end spacing rules against the wires.
for name in black_box_masters:
    target = layout.cell(name)
    if target is None:
        sys.exit(f"gds_merge: {name} is not placed in {def_file}")
    target.clear()

# Every other cell that the DEF places must have drawn layout
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_cells() == 0 and cell.name not in black_box_masters:
        empty.append(cell.name)
if empty:
    sys.exit(f"gds_merge: cells without layout: {' '.join(sorted(empty)[:20])}")

layout.write(out_file)
print(f"gds_merge: {top.name} with {len(list(top.each_child_cell()))} cell masters to {out_file}")
