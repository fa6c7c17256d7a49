import sys

import klayout.db as db
import klayout.lay as lay

data_file, png_file = sys.argv[1], sys.argv[2]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("psync")
levels = [0.1, 0.2, 0.3, 0.4, 0.5, 0.6, 0.7, 0.8, 0.9]
density_layers = [layout.layer(100 + i, 0) for i in range(len(levels) + 1)]
macro_layer = layout.layer(1, 0)
blockage_layer = layout.layer(2, 0)
pin_layer = layout.layer(3, 0)
die_layer = layout.layer(4, 0)

for line in open(data_file):
    fields = line.split()
    if fields[0] == "die":
        x0, y0, x1, y1 = map(int, fields[1:5])
        bin_size = int(fields[6])
        top.shapes(die_layer).insert(db.Box(x0, y0, x1, y1))
    elif fields[0] == "macro":
        top.shapes(macro_layer).insert(db.Box(*map(int, fields[1:5])))
    elif fields[0] == "blockage":
        top.shapes(blockage_layer).insert(db.Box(*map(int, fields[1:5])))
    elif fields[0] == "pin":
        x0, y0, x1, y1 = map(int, fields[1:5])
        top.shapes(pin_layer).insert(db.Box(x0, y0, x1, y1).enlarged(3000))
    elif fields[0] == "box":
        x0, y0, x1, y1 = map(int, fields[1:5])
        level = sum(float(fields[5]) > limit for limit in levels)
        top.shapes(density_layers[level]).insert(db.Box(x0, y0, x1, y1))
    elif fields[0] == "bin":
        column, row, density = int(fields[1]), int(fields[2]), float(fields[3])
        level = sum(density > limit for limit in levels)
        box = db.Box(column * bin_size, row * bin_size, (column + 1) * bin_size, (row + 1) * bin_size)
        top.shapes(density_layers[level]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "psync"

def show(layer_index, fill, frame, pattern):
    props = lay.LayerPropertiesNode()
    info = layout.get_info(layer_index)
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = pattern
    props.width = 1
    view.insert_layer(view.end_layers(), props)

# cell density from pale yellow (under 10%) to dark red (over 90%)
ramp = [0xfff5c0, 0xffe08a, 0xffc460, 0xffa040, 0xff7a2a, 0xf05020, 0xd83018, 0xb01810, 0x880808, 0x600000]
for layer_index, colour in zip(density_layers, ramp):
    show(layer_index, colour, colour, 0)
show(macro_layer, 0x4a78b5, 0x1c3f70, 2)
show(blockage_layer, 0x808080, 0x404040, 9)
show(pin_layer, 0x00a000, 0x006000, 0)
show(die_layer, 0xffffff, 0x000000, 1)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 2400, 1620)
