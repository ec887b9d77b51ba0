# Placement picture drawn by KLayout from the boxes of flow/layout_picture.tcl,
# with -rd boxes, out, width and height
import pya

kinds = {
    "logic": 0xa1d99b,
    "flops": 0x6baed6,
    "hold": 0xfd8d3c,
    "clock": 0xd62728,
    "macros": 0x969696,
    "spares": 0x6a3d9a,
    "die": 0x000000}
labels = {
    "logic": "logic",
    "flops": "flops",
    "hold": "hold buffers",
    "clock": "clock cells",
    "macros": "macros",
    "spares": "spare groups"}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("qe_engine")
layers = {kind: layout.layer(number + 1, 0) for number, kind in enumerate(kinds)}
spares = pya.Region()
with open(boxes) as file:
    for line in file:
        kind, x0, y0, x1, y1 = line.split()
        box = pya.Box(int(x0), int(y0), int(x1), int(y1))
        if kind == "die":
            die = box
        if kind == "spares":
            spares.insert(box)
        else:
            top.shapes(layers[kind]).insert(box)

# A spare group is a few um2, under a pixel a cell at this scale, so each
# group is drawn grown by 1.5 um.
top.shapes(layers["spares"]).insert(spares.sized(1500).merged())

# legend under the die
size = die.height() // 20
x = die.left
y = die.bottom - 2 * size
for kind, label in labels.items():
    top.shapes(layers[kind]).insert(pya.Box(x, y, x + size, y + size))
    text = pya.Text(" " + label, pya.Trans(x + size, y + size // 2))
    text.valign = pya.Text.VAlignCenter
    top.shapes(layers["die"]).insert(text)
    x += die.width() // len(labels)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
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
view.zoom_fit()
view.save_image(out, int(width), int(height))
