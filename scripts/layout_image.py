import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, image_file = sys.argv[1:3]

# Fill colours by kind of instance
colours = {
    "die": 0xff000000,
    "macro": 0xff909090,
    "logic": 0xffe08020,
    "buffer": 0xff30a040,
    "flop": 0xff2050c0,
    "gate": 0xffd02020,
    "tap": 0xffc8c8c8,
    "supply": 0xff80c080,
    "pin": 0xffd02020,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("slice")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(colours, start=1)}
with open(boxes_file) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (int(value) for value in corners)
        if kind == "die":
            corners = [db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1), db.Point(x0, y1), db.Point(x0, y0)]
            top.shapes(layers[kind]).insert(db.Path(corners, 100))
        else:
            top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for number, colour in enumerate(colours.values(), start=1):
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0                      # solid
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 600, 1200)
