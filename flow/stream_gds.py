# GDS of the routed block: the final DEF over the kit's cell layouts
#
# klayout -zz -rd def_file=DEF -rd gds_file=OUT -rd lyt=LYT -rd lefs="TECH.lef CELLS.lef ..."
#   -rd cells="CELLS.gds ..." -r flow/stream_gds.py

import os
import sys

import pya

# Layer map and LEF/DEF options of the platform's technology. Its LEF paths count from
# the DEF's folder, so every LEF is given here by its full path instead.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
# Via cells that the reader makes from the DEF's vias are complete as they stand.
placed = {layout.cell(index).name for index in top.each_child_cell()}
placed = {name for name in placed if not name.startswith("VIA_")}

# Cell layouts replace the LEF abstracts of the same name.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    drawn |= {cell.name for cell in library.each_cell()}
    layout.read(path, merge)

# The lane buffers and plane files have no layout in the kit, so they keep their LEF
# abstract (pins and obstructions) and are black boxes to the decks.
abstract = sorted(name for name in placed if name not in drawn)
unexpected = [name for name in abstract if not name.startswith(("fakeram", "fakeregfile"))]
if unexpected:
    print("stream: cells without a layout: " + " ".join(unexpected))
    sys.exit(1)
print("stream: %d cells drawn, abstracts kept for %s" % (len(placed) - len(abstract), " ".join(abstract)))

# Cells that the design does not place are dropped with the libraries' other content.
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.is_top():
        layout.delete_cell_rec(cell.cell_index())

layout.write(gds_file)
print("stream: wrote %s, top cell %s" % (gds_file, top.name))
