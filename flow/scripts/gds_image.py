# =============================================================================
# gds_image.py  Picture of a routed level from its GDS
# =============================================================================
# klayout -zz -rd gds=FILE -rd png=FILE -r gds_image.py
import pya

# Routing layers M2 to M7 only, each in one solid colour, so the wiring
# shows over the macros and the cell rows.
COLOURS = {20: 0x3060ff, 30: 0x20a040, 40: 0xe08020, 50: 0xc02060, 60: 0x8040c0, 70: 0x10a0a0}

try:
    gds, png
except NameError:
    raise RuntimeError("usage: klayout -zz -rd gds=FILE -rd png=FILE -r gds_image.py")

view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
view.clear_layers()
layout = view.cellview(0).layout()
# KLayout paints the last layer of the list on top. The list goes up from
# M2, whatever the order of the file, so a tile's M2 rails stay underneath.
indexes = sorted(layout.layer_indexes(), key=lambda index: layout.get_info(index).layer)
for index in indexes:
    info = layout.get_info(index)
    if info.datatype != 0 or info.layer not in COLOURS:
        continue
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/0@1"
    props.fill_color = COLOURS[info.layer]
    props.frame_color = COLOURS[info.layer]
    props.dither_pattern = 0
    props.transparent = False
    props.width = 0
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
size = globals().get("size", "480x585").split("x")
view.save_image(png, int(size[0]), int(size[1]))
