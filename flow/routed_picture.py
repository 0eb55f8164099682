# Picture of the routed layout from its DEF, drawn by KLayout without the fill cells

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout(True)
layout.read(def_file, options)
top = layout.top_cell()

# Fill cells would cover the rows and hide the cells and wires
fill = [instance for instance in top.each_inst() if instance.cell.name.startswith("sg13g2_fill")]
for instance in fill:
    instance.delete()

view = pya.LayoutView()
view.show_layout(layout, True)
view.max_hier()
view.zoom_fit()
pixels = int(globals().get("width", 2400))
box = top.dbbox()
view.save_image(image, pixels, int(pixels * box.height() / box.width()))
