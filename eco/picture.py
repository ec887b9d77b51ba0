# Placement picture of the ECO's database, its cells in black, drawn by KLayout
# with -rd boxes, out, width and height, and optionally window (x0,y0,x1,y1 in um)
import pya

kinds = {
    "logic": 0xa1d99b,
    "flops": 0x6baed6,
    "hold": 0xfd8d3c,
    "clock": 0xd62728,
    "macros": 0x969696,
    "eco": 0x000000,
    "die": 0x000000}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("qe_engine")
layers = {kind: layout.layer(number + 1, 0) for number, kind in enumerate(kinds)}
with open(boxes) as file:
    for line in file:
        kind, x0, y0, x1, y1 = line.split()
        top.shapes(layers[kind]).insert(pya.Box(int(x0), int(y0), int(x1), int(y1)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for number, (kind, colour) in enumerate(kinds.items()):
    node = pya.LayerPropertiesNode()
    node.source = f"{number + 1}/0"
    node.fill_color = colour
    node.frame_color = 0x424242 if kind in ("macros", "die") else colour
    node.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
if "window" in globals() and window:
    x0, y0, x1, y1 = (float(value) for value in window.split(","))
    view.zoom_box(pya.DBox(x0, y0, x1, y1))
else:
    view.zoom_fit()
view.save_image(out, int(width), int(height))
