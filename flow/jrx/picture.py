# Layout picture from the shapes that picture.tcl writes
# usage: picture.py SHAPES PNG
import sys
import klayout.db as db
import klayout.lay as lay

shapes, png = sys.argv[1:]
styles = {  # kind: (layer, fill, frame, dither pattern)
    "die": (1, "#ffffff", "#000000", 1),
    "macro": (2, "#9bb8d8", "#2a4d7a", 0),
    "cell": (3, "#b0b0b0", "#b0b0b0", 0),
    "flop": (4, "#d08030", "#d08030", 0),
    "TopMetal1": (5, "#40a040", "#40a040", 1),
    "TopMetal2": (6, "#c040c0", "#c040c0", 1),
    "pin": (7, "#e02020", "#e02020", 0),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(style[0], 0) for kind, style in styles.items()}
with open(shapes) as lines:
    for line in lines:
        kind, *numbers = line.split()
        values = [float(number) for number in numbers]
        if kind == "die":
            points = [db.DPoint(values[i], values[i + 1]) for i in range(0, len(values), 2)]
            top.shapes(layers[kind]).insert(db.DPolygon(points))
        else:
            top.shapes(layers[kind]).insert(db.DBox(*values))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for kind, (number, fill, frame, dither) in styles.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@{index + 1}"
    props.fill_color = int(fill[1:], 16)
    props.frame_color = int(frame[1:], 16)
    props.dither_pattern = dither
    props.transparent = kind in ("TopMetal1", "TopMetal2")
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1600, 1100)
