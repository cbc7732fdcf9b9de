import pya

# LAYOUT FROM THE DEF
# The platform's technology gives the layer map. Its LEF paths count from the DEF's folder, so the
# LEF files are named here in full.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Each standard cell of the DEF is an empty cell until the kit's layout of that name replaces it.
# The SRAMs have no layout in the kit and stay empty.
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in cell_gds.split():
    layout.read(gds, cell_options)

empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.bbox().empty() and not cell.name.startswith(macro_prefix):
        empty.append(cell.name)
if empty:
    raise RuntimeError("cells without a layout: " + " ".join(sorted(empty)))

# Only the design's own hierarchy is written, not the rest of the kit's cells.
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)
layout.write(gds_file)
print("wrote %s: %s with %d cells" % (gds_file, top.name, len(list(top.each_child_cell()))))
