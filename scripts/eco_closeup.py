import fnmatch
import sys

import klayout.db as db
import klayout.lay as lay

gds, cells, png, layer_props, pattern = sys.argv[1:6]
width, height = 160.0, 100.0

# ECO cells drawn on a layer of their own over the layout
layout_cells = []
for line in open(cells):
    kind, name, x0, y0, x1, y1 = line.split()
    layout_cells.append((kind, name, float(x0), float(y0), float(x1), float(y1)))
anchors = [item for item in layout_cells if fnmatch.fnmatch(item[1], pattern)]
if not anchors:
    sys.exit(f"eco_closeup: no ECO cell matches {pattern}")
centre_x = sum((item[2] + item[4]) / 2 for item in anchors) / len(anchors)
centre_y = sum((item[3] + item[5]) / 2 for item in anchors) / len(anchors)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
if layer_props:
    view.load_layer_props(layer_props)
layout = view.cellview(index).layout()
top = view.cellview(index).cell
for kind, number in (("new", 250), ("spare", 251)):
    layer = layout.layer(number, 0)
    for item in layout_cells:
        if item[0] == kind:
            top.shapes(layer).insert(db.DBox(item[2], item[3], item[4], item[5]))
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@{index + 1}"
    props.frame_color = 0xd00000 if kind == "new" else 0x0050d0
    props.fill_color = props.frame_color
    props.dither_pattern = 5
    props.width = 2
    view.insert_layer(view.end_layers(), props)
# cells as their diffusion and poly only, so that the ECO cells stand out
for node in view.each_layer():
    source = node.source
    if not (source.startswith("250/") or source.startswith("251/") or source.startswith("1/0") or source.startswith("5/0")):
        node.visible = False
view.max_hier()
view.zoom_box(db.DBox(centre_x - width / 2, centre_y - height / 2, centre_x + width / 2, centre_y + height / 2))
view.save_image(png, 1200, 750)
print(f"eco_closeup: {len(anchors)} cells match {pattern}, window {width} x {height} um at ({centre_x:.1f}, {centre_y:.1f})")
