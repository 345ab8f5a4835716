# Picture of a routed level from its GDS, 800 pixels on its long side
import klayout.db as db
import klayout.lay as lay

# ASAP7 GDS numbers of the routing layers
metals = [
    (19, 0x9090a0),
    (20, 0x4080ff),
    (30, 0x40c040),
    (40, 0xe0a020),
    (50, 0xd04040),
    (60, 0xa050d0),
    (70, 0x30b0b0),
]

view = lay.LayoutView()
view.load_layout(gds, False)
view.max_hier()
view.clear_layers()
for number, color in metals:
    properties = lay.LayerPropertiesNode()
    properties.source_layer = number
    properties.source_datatype = 0
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
scale = 800 / max(box.width(), box.height())
view.save_image(out, int(box.width() * scale), int(box.height() * scale))
