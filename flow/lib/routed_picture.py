# routed layout as a picture, drawn by KLayout from the GDS
# run as: klayout -zz -rd gds=FILE -rd lyp=FILE -rd image=FILE -r routed_picture.py
import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

# signal metal only: implants and wells cover everything, and the M8 and M9 straps hide the routing
colors = {"M2": 0x3050d0, "M3": 0xd03030, "M4": 0x20a040, "M5": 0xe08000, "M6": 0x9030c0, "M7": 0x108080}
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

view.zoom_fit()
view.save_image(image, 1200, 600)
