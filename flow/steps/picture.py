import sys
import klayout.db as db
import klayout.lay as lay

boxes, picture = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
palette = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2",
           "#7f7f7f", "#bcbd22", "#17becf", "#393b79", "#637939", "#8c6d31", "#843c39"]
layers = {}


def layer_of(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


with open(boxes) as lines:
    for line in lines:
        kind, group, *corners = line.split()
        x1, y1, x2, y2 = (int(value) for value in corners)
        if kind == "pin":
            # pins are drawn larger than life so that the port edge shows
            x1, y1, x2, y2 = x1 - 3000, y1 - 3000, x2 + 3000, y2 + 3000
        name = {"die": "die", "macro": "macro " + group, "pin": "pins"}.get(kind, "cells " + group)
        top.shapes(layer_of(name)).insert(db.Box(x1, y1, x2, y2))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, True)
view.max_hier()
iterator = view.begin_layers()
index = 0
while not iterator.at_end():
    properties = iterator.current().dup()
    name = properties.source_name
    if name == "die":
        colour, pattern = 0x000000, 1
    elif name.startswith("macro"):
        colour, pattern = 0x909090, 0
    elif name == "pins":
        colour, pattern = 0xd00000, 0
    else:
        colour, pattern = int(palette[index % len(palette)][1:], 16), 0
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = pattern
    view.set_layer_properties(iterator, properties)
    iterator.next()
    index += 1
view.zoom_fit()
die = [line for line in open(boxes) if line.startswith("die")][0].split()[2:]
width = int(die[2]) - int(die[0])
height = int(die[3]) - int(die[1])
pixels = 900
view.save_image(picture, pixels, int(pixels * height / width) + 10)
