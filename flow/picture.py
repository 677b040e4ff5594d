# ============================================================================
# picture.py : placed layout picture, cells coloured by unit
# ============================================================================
# Run by KLayout: klayout -zz -r flow/picture.py -rd dump=LAYOUT.txt -rd image=OUT.png

import pya

# ---------------------------------------------------------------- colours
colours = {
    "u_intake":  0x1f77b4,
    "u_aligner": 0x17becf,
    "u_descq":   0xff7f0e,
    "u_reader":  0x2ca02c,
    "u_gearbox": 0x98df8a,
    "u_release": 0x9467bd,
    "u_credit":  0xe377c2,
    "u_csr":     0xbcbd22,
    "u_clocks":  0xd62728,
    "g_bank":    0x8c564b,
    "other":     0xc7c7c7,
    "macro":     0x505050,
    "keepout":   0xff0000,
}

# ---------------------------------------------------------------- shapes
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("kimzeyite_ing")
layers = {unit: layout.layer(index, 0, unit) for index, unit in enumerate(colours, start=1)}
outline = layout.layer(100, 0, "die")
labels = layout.layer(101, 0, "labels")

die = None
with open(dump) as stream:
    for line in stream:
        unit, *box = line.split()
        x1, y1, x2, y2 = (float(value) for value in box)
        shape = pya.DBox(x1, y1, x2, y2)
        if unit == "die":
            die = shape
            top.shapes(outline).insert(shape)
        elif unit in layers:
            top.shapes(layers[unit]).insert(shape)

# Legend east of the die
for index, unit in enumerate(colours):
    y = die.top - 8.0 * (index + 1)
    top.shapes(layers[unit]).insert(pya.DBox(die.right + 4.0, y, die.right + 9.0, y + 5.0))
    top.shapes(labels).insert(pya.DText(unit, pya.DTrans(die.right + 11.0, y + 1.0)))

# ---------------------------------------------------------------- rendering
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "4")
view.set_config("text-font", "0")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.clear_layers()
for unit, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(colours).index(unit) + 1}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 5 if unit == "keepout" else 0
    view.insert_layer(view.end_layers(), properties)
for source in ("100/0", "101/0"):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{source}@{index + 1}"
    properties.frame_color = 0x000000
    properties.fill_color = 0x000000
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(die.left - 4.0, die.bottom - 4.0, die.right + 60.0, die.top + 4.0))
view.save_image(image, 1100, 1300)
