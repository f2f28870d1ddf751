# PNG of a placed layout: python3 layout_png.py DEF PNG WIDTH HEIGHT LEF...

import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = sys.argv[5:]
config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# Straps above M4 hide the cells, so only the lower layers are drawn
hidden = ("M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9", "Pad")
layer = view.begin_layers()
while not layer.at_end():
    if layer.current().source_name.split(".")[0] in hidden or layer.current().name.split(".")[0] in hidden:
        layer.current().visible = False
    layer.next()
view.zoom_fit()
view.save_image(png_file, width, height)
