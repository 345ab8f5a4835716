# Picture of a placed level, 800 pixels on its long side, from image.tcl's boxes
import klayout.db as db
import klayout.lay as lay

styles = {
    "die": (1, 0xffffff, 0x000000, 1),
    "cell": (2, 0xb8c8e0, 0xb8c8e0, 0),
    "flop": (3, 0x3060c0, 0x3060c0, 0),
    "macro": (4, 0xe0b060, 0x806020, 0),
    "spare": (5, 0xd02020, 0xd02020, 0),
    "pin": (6, 0x20a020, 0x20a020, 0),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("level")
layers = {kind: layout.layer(style[0], 0) for kind, style in styles.items()}
with open(boxes) as handle:
    for text in handle:
        kind, *numbers = text.split()
        x0, y0, x1, y1 = (float(value) for value in numbers)
        if kind == "pin":
            # pins are thin, draw them as 1 um marks
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            x0, y0, x1, y1 = cx - 0.5, cy - 0.5, cx + 0.5, cy + 0.5
        top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.select_cell(view.active_cellview().layout().cell("level").cell_index(), 0)
view.max_hier()
view.clear_layers()
for kind in ("die", "cell", "flop", "macro", "spare", "pin"):
    number, fill, frame, pattern = styles[kind]
    properties = lay.LayerPropertiesNode()
    properties.source_layer = number
    properties.source_datatype = 0
    properties.source_cellview = 0
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
box = top.dbbox()
scale = 800 / max(box.width(), box.height())
view.save_image(out, int(box.width() * scale), int(box.height() * scale))
