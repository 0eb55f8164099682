# GDS of the routed design: the DEF streamed by the kit's layer map, with the cells' and SRAM's layouts merged in

import os
import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech_file)), "sg13g2.map")
config.read_lef_with_def = False
config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top_name = layout.top_cell().name

# Macros come from the DEF as their LEF abstracts; those are emptied here,
# so that each takes its drawn layout from the GDS files below
abstracts = set()
for cell in layout.each_cell():
    if cell.name != top_name and not cell.name.startswith("VIA"):
        abstracts.add(cell.name)
        cell.clear()

for gds in cell_gds.split():
    layout.read(gds)

# The libraries' unused cells would stand as extra top cells
top = layout.cell(top_name)
while len(layout.top_cells()) > 1:
    for cell in layout.top_cells():
        if cell.name != top_name:
            cell.delete()

# Every cell that the design uses must have a layout
empty = sorted(name for name in abstracts
               if layout.cell(name).is_empty() and layout.cell(name).child_cells() == 0)
if empty:
    raise RuntimeError("cells without a layout: " + " ".join(empty[:20]))

# Port shapes and their labels, by layer and datatype, for the record
counts = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    shapes = top.shapes(index)
    texts = sum(1 for shape in shapes.each(pya.Shapes.STexts))
    if info.datatype in (2, 25) and shapes.size():
        counts["%d/%d" % (info.layer, info.datatype)] = (shapes.size(), texts)
print("Top-cell pin and label layers (shapes, texts):", counts)

layout.write(gds_file)
print("Wrote %s: %d cells, top %s" % (gds_file, layout.cells(), top.name))
