# ==============================================================================
# eco1_png.py    Picture of ECO 1's changed area for the records
# ==============================================================================

import os

import pya

build = globals().get("build", "build/eco1")
gds_file = os.path.join(build, "6_final.gds")
cells_file = os.path.join(build, "eco1_cells.txt")
png_file = globals().get("png_file", os.path.join(build, "eco1_area.png"))
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# New cells, drawn on a layer of their own
layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
marks = layout.layer(pya.LayerInfo(999, 0, "ECO1"))
boxes = []
with open(cells_file) as channel:
    for line in channel:
        name, x0, y0, x1, y1 = line.split()
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        top.shapes(marks).insert(box)
        boxes.append((name, box))
if not boxes:
    raise SystemExit("eco1_png: no new cell in %s" % cells_file)

# The logic cones sit together; the scan_out[5] buffer lies far east of them
area = pya.DBox()
for name, box in boxes:
    if name != "eco1_scan_out5_buf":
        area += box
area = area.enlarged(pya.DVector(6.0, 6.0))

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.load_layer_props(os.path.join(platform_dir, "KLayout", "asap7.lyp"), True)
shown = {20, 30, 40, 235, 999}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_layer in shown
    view.set_layer_properties(layer, properties)
    layer.next()
highlight = pya.LayerPropertiesNode()
highlight.source = "999/0@%d" % (index + 1)
highlight.fill_color = 0xff0000
highlight.frame_color = 0xff0000
highlight.dither_pattern = 0
view.insert_layer(view.end_layers(), highlight)
view.max_hier()
view.zoom_box(area)
width = 800
height = int(width * area.height() / area.width())
view.save_image(png_file, width, height)
print("eco1_png: wrote %s, %d x %d, %d new cells, area %s um" % (png_file, width, height, len(boxes), area))
