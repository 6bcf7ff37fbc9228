# ============================================================================
# layout_image.py : PNG picture of a placed or routed DEF
# ============================================================================

# Run as: klayout -zz -r scripts/layout_image.py -rd def=FILE -rd png=FILE
#         -rd lefs="TECH.lef CELLS.lef ..." [-rd width=PIXELS] [-rd routed=1]

import pya

width  = int(globals().get("width", "800"))
routed = globals().get("routed", "0") == "1"

# Layer styles: frame, fill, dither pattern (0 solid, 1 hollow)
styles = {
    "M5.PIN":        ("#000000", "#000000", 0),
    "M4.OBS":        ("#3d5a80", "#a9bcd9", 0),
    "OUTLINE":       ("#8c8c8c", "#d9d9d9", 1),
    "PLACEMENT_BLK": ("#e08000", "#e08000", 1),
    "M6":            ("#d98c84", "#d98c84", 1),
}

# A routed layout shows its signal wires instead of the cell outlines,
# which fill cells would turn into a grey field.
if routed:
    del styles["OUTLINE"]
    styles.update({
        "M2": ("#9ecae1", "#9ecae1", 0),
        "M3": ("#74c476", "#74c476", 0),
        "M4": ("#fd8d3c", "#fd8d3c", 0),
        "M5": ("#9e9ac8", "#9e9ac8", 0),
        "M7": ("#bc80bd", "#bc80bd", 0),
    })

options = pya.LoadLayoutOptions()
config  = options.lefdef_config
config.read_lef_with_def     = False
config.lef_files             = lefs.split()
config.produce_cell_outlines = True
config.cell_outline_layer    = "OUTLINE (1000/0)"
config.macro_resolution_mode = 1
options.lefdef_config        = config

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")

layout = view.active_cellview().layout()
view.clear_layers()
for name, (frame, fill, dither) in styles.items():
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            node = pya.LayerPropertiesNode()
            info = layout.get_info(index)
            node.source        = f"{info.layer}/{info.datatype}@1"
            node.frame_color   = int(frame[1:], 16)
            node.fill_color    = int(fill[1:], 16)
            node.dither_pattern = dither
            node.transparent   = True
            view.insert_layer(view.end_layers(), node)

box    = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(png, width, height)
print(f"{png}: {width} x {height} pixels")
