# ===========================================================================
# gds_merge.py  Routed DEF merged with the cell layouts into GDS
# ===========================================================================

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--map", dest="map_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Routed design with the views' outlines, pins and obstructions
lefdef = db.LEFDEFReaderConfiguration()
lefdef.map_file = arguments.map_file
lefdef.lef_files = arguments.lef
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = False
options = db.LoadLayoutOptions()
options.lefdef_config = lefdef
layout = db.Layout()
layout.read(arguments.def_file, options)

# Cell layouts take the place of the views' shapes. Only cells that the
# GDS files hold are cleared, since the vias of the routes are cells too.
drawn = set()
for gds_file in arguments.gds:
    library = db.Layout()
    library.read(gds_file)
    drawn.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.name in drawn and cell.name != arguments.top:
        cell.clear()
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds_file in arguments.gds:
    layout.read(gds_file, merge)

# Every cell that the design places must have a layout
top = layout.cell(arguments.top)
placed = {instance.cell_index for instance in top.each_inst()}
missing = sorted({layout.cell(index).name for index in placed if layout.cell(index).is_empty()})
if missing:
    sys.exit(f"gds_merge: no layout for {len(missing)} cells: {' '.join(missing[:10])}")

# Only the design and the cells that it places
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(arguments.top).copy_tree(top)
# Without timestamps, so that the same DEF gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(arguments.out, save)
print(f"gds_merge: {arguments.out}, {len(list(result.each_cell()))} cells")
