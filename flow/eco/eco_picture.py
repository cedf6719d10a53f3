# the ECO's partition as a picture, with its added cells marked, drawn by KLayout from the GDS
# run as: klayout -zz -rd gds=FILE -rd lyp=FILE -rd summary=FILE -rd image=FILE -r eco_picture.py
import re
import pya

view = pya.LayoutView()
index = view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

# signal metal faint, so the marks stand out
colors = {"M2": 0xa8b8e8, "M3": 0xe8b0b0, "M4": 0xa8d8b4, "M5": 0xf0d0a0}
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    words = set(layer.name.split())
    metal = words & set(colors)
    layer.visible = bool(metal) and "drawing" in words
    if layer.visible:
        color = colors[metal.pop()]
        layer.fill_color = color
        layer.frame_color = color
    iterator.next()

# added cells as 3 um squares on a layer of their own
layout = view.cellview(index).layout()
top = view.cellview(index).cell
marks = layout.layer(pya.LayerInfo(1000, 0, "eco"))
half = int(1.5 / layout.dbu)
for line in open(summary):
    found = re.match(r"\s+added (\S+) (\S+) at ([-0-9.]+) ([-0-9.]+)", line)
    if found:
        x, y = int(float(found.group(3)) / layout.dbu), int(float(found.group(4)) / layout.dbu)
        top.shapes(marks).insert(pya.Box(x - half, y - half, x + half, y + half))
properties = pya.LayerPropertiesNode()
properties.source = "1000/0@1"
properties.fill_color = 0x000000
properties.frame_color = 0x000000
properties.dither_pattern = 0
view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(image, 1200, 440)
