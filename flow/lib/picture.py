import pya

colors = {
    "core": 0xf4f4f4,
    "partition": 0xd8e4f0,
    "macro": 0x5a6e8c,
    "logic": 0x9cc49c,
    "slvt": 0xe0a030,
    "flop": 0x3070c0,
    "clamp": 0xd02020,
    "pin": 0x202020,
    "strap_VSS": 0x808080,
    "strap_VDD": 0xc03030,
    "strap_VDD_TC": 0x3050d0,
}

# straps are drawn hatched over the cells
patterns = {"strap_VSS": 5, "strap_VDD": 9, "strap_VDD_TC": 9}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
numbers = {kind: number for number, kind in enumerate(colors, start=1)}
numbers["die"] = 100
layers = {kind: layout.layer(number, 0) for kind, number in numbers.items()}

with open(boxes) as stream:
    for line in stream:
        kind, *values = line.split("\t")
        box = pya.DBox(*map(float, values))
        top.shapes(layers[kind]).insert(box)
        if kind == "die":
            die = box

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "layout"
view.clear_layers()
for kind, color in list(colors.items()) + [("die", 0x000000)]:
    node = pya.LayerPropertiesNode()
    node.source = f"{numbers[kind]}/0@1"
    node.fill_color = color
    node.frame_color = color if kind != "die" else 0x000000
    node.dither_pattern = 1 if kind == "die" else patterns.get(kind, 0)
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()

width = int(globals().get("width", 1600))
height = int(width * die.height() / die.width()) + 1
view.save_image_with_options(image, width, height, 0, 1, 0, die.enlarged(1.0, 1.0), False)
