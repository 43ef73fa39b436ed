# Layout picture of a level from its instance boxes (scripts/dump_boxes.tcl)
# usage: klayout -zz -r scripts/layout_picture.py -rd boxes=FILE -rd png=PNG [-rd width=600]
#   [-rd markers=REPORT]   a detailed router's DRC report, each marker drawn as a 4 um red square
import re
import pya

size = int(globals().get("width", "600"))
colours = ["#4e79a7", "#f28e2b", "#e15759", "#76b7b2", "#59a14f", "#edc948", "#b07aa1", "#ff9da7", "#9c755f"]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}

def layer_of(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]

def box(values):
    x1, y1, x2, y2 = (float(value) for value in values)
    return pya.DBox(x1, y1, x2, y2)

sums = {}
for line in open(boxes):
    fields = line.split()
    if fields[0] == "die":
        top.shapes(layer_of("die")).insert(box(fields[1:5]))
    elif fields[0] == "blockage":
        top.shapes(layer_of("blockage")).insert(box(fields[1:5]))
    elif fields[0] == "macro":
        top.shapes(layer_of("macro")).insert(box(fields[2:6]))
    else:
        group = fields[1] if fields[1].startswith("u_") else "other"
        top.shapes(layer_of("cells " + group)).insert(box(fields[2:6]))
        cell_box = box(fields[2:6])
        total = sums.setdefault(group, [0.0, 0.0, 0])
        total[0] += cell_box.center().x
        total[1] += cell_box.center().y
        total[2] += 1

# Router markers, enlarged so that a single one shows
marker_file = globals().get("markers")
if marker_file:
    pattern = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)")
    found = 0
    for match in pattern.finditer(open(marker_file).read()):
        marker = box(match.groups())
        centre = marker.center()
        top.shapes(layer_of("markers")).insert(pya.DBox(centre.x - 2, centre.y - 2, centre.x + 2, centre.y + 2))
        found += 1
    print(f"{found} router markers from {marker_file}")

# Unit names at the centre of their cells
for group, (x, y, count) in sums.items():
    if group != "other" and count > 200:
        top.shapes(layer_of("labels")).insert(pya.DText(group[2:], x / count, y / count))

drawing = png.rsplit(".", 1)[0] + ".oas"
layout.write(drawing)
view = pya.LayoutView()
view.load_layout(drawing, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.add_missing_layers()

number = 0
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name
    if name == "labels":
        colour, pattern = "#000000", 1
    elif name == "die":
        colour, pattern = "#000000", 1
    elif name == "blockage":
        colour, pattern = "#808080", 2
    elif name == "macro":
        colour, pattern = "#303030", 5
    elif name == "markers":
        colour, pattern = "#d00000", 0
    else:
        colour, pattern = colours[number % len(colours)], 0
        number += 1
    properties.frame_color = int(colour[1:], 16)
    properties.fill_color = int(colour[1:], 16)
    properties.dither_pattern = pattern
    properties.width = 1
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("text-visible", "true")
view.set_config("default-text-size", "10")
view.set_config("text-font", "1")
view.zoom_fit()
extent = top.dbbox()
height = max(1, int(size * extent.height() / extent.width()))
view.save_image(png, size, height)
print(f"wrote {png} ({size} x {height}); groups: {', '.join(sorted(layers))}")
