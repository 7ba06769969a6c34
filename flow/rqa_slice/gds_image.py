import sys

import klayout.lay as lay

gds_file, layer_properties, image_file = sys.argv[1:4]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 400, 800)
