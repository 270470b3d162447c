import sys

import klayout.db as db
import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
layer_props = sys.argv[3] if len(sys.argv) > 3 else None

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
if layer_props:
    view.load_layer_props(layer_props)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1500, 1000)
