# Routed DEF to GDS, with every cell's own layout from the kit's GDS files
import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.map_file = layer_map
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell layouts replace the LEF abstracts of the same name
library = pya.Layout()
for path in cells.split():
    library.read(path)
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    source = library.cell(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
if missing:
    raise RuntimeError("no layout for cells: " + " ".join(sorted(missing)[:20]))

# Only the design's top cell stays on top
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.delete()

layout.write(out)
print("stream_gds: %s, %d cells, top %s" % (out, layout.cells(), top.name))
