# Picture of a layout from its DEF, drawn by KLayout

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, "", True)
view.max_hier()
view.zoom_fit()
# The width in pixels may be given as -rd width=N; the height follows the die
pixels = int(globals().get("width", 2400))
box = view.active_cellview().cell.dbbox()
view.save_image(image, pixels, int(pixels * box.height() / box.width()))
