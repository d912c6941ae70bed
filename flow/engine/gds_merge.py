# ============================================================================
# gds_merge.py : engine DEF, cell, tile and SRAM layouts into one GDS
# ============================================================================

# Run as: klayout -zz -r flow/engine/gds_merge.py -rd def_in=FILE -rd gds_out=FILE
#   -rd tech=LYT -rd lefs="TECH.lef CELLS.lef ..." -rd cell_gds="CELLS.gds ..."
#   -rd abstract_cells="MASTER ..."
# The LEF files are given by full path, since the technology file's own
# list counts from the DEF's folder and loses the vias elsewhere. A master
# named in abstract_cells has no layout of its own, and takes the pins and
# outline of its LEF view.

import os
import sys

import pya

def_file = os.path.abspath(def_in)
out_file = os.path.abspath(gds_out)
lef_files = [os.path.abspath(path) for path in lefs.split()]
cell_files = [os.path.abspath(path) for path in cell_gds.split()]
abstracts = abstract_cells.split()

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

# Abstract masters, drawn from their LEF view. The view's pins are drawn on
# the metal layer as well, so that the wires that end on them form whole
# shapes, as with the macro's own layout.
pin_datatype = 251
for name in abstracts:
    target = layout.cell(name)
    if target is None:
        sys.exit(f"gds_merge: {name} is not placed in {def_file}")
    view = pya.Layout()
    view_options = technology.load_layout_options
    view_options.lefdef_config.lef_files = []
    view_options.lefdef_config.macro_resolution_mode = 1
    for lef in lef_files:
        view.read(lef, view_options)
        source = view.cell(name)
        if source is not None and not source.is_empty():
            break
    else:
        sys.exit(f"gds_merge: no LEF view of {name}")
    target.clear()
    target.copy_shapes(source)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == pin_datatype:
            metal = layout.layer(info.layer, 0)
            target.shapes(metal).insert(target.shapes(index))

# Every other cell that the DEF places must have drawn layout
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_cells() == 0:
        empty.append(cell.name)
if empty:
    sys.exit(f"gds_merge: cells without layout: {' '.join(sorted(empty)[:20])}")

layout.write(out_file)
print(f"gds_merge: {top.name} with {len(list(top.each_child_cell()))} cell masters to {out_file}")
