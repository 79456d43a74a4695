import pya

colours = {"die": 0xffffff, "cell": 0x8890a0, "flop": 0x30a050, "tap": 0x505868, "macro": 0x3060c0}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(colours)}
# one box a line: kind and corners in um
with open(boxes) as listing:
    for line in listing:
        kind, llx, lly, urx, ury = line.split()
        box = pya.DBox(float(llx), float(lly), float(urx), float(ury))
        top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "placement"
for kind, colour in colours.items():
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % list(colours).index(kind)
    node.fill_color = colour
    node.frame_color = 0x000000 if kind == "die" else colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.max_hier()
view.save_image(png, int(width), int(int(width) / 4.8))
