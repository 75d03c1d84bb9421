import sys

import klayout.db as db
import klayout.lay as lay

def_file, image, lyp, *lefs = sys.argv[1:]

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
lefdef.produce_special_routing = False
options.lefdef_config = lefdef

view = lay.LayoutView()
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
view.load_layout(def_file, options, True)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()
view.save_image(image, 800, 560)
