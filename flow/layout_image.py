# ----------------------------------------------------------------------------
# layout_image.py  PNG picture of a placed DEF
# ----------------------------------------------------------------------------

import pya

# def_file, lef_files and png_file come from klayout's -rd options.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.macro_resolution_mode = 1
lefdef.produce_labels = False
lefdef.produce_lef_labels = False
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")

# Cells by their threshold voltage implant, macros by their M4 obstruction,
# the keep-out by its blockages, and the pins on M4, M5 and M7
styles = {
    "LVTN.OBS":      ("#4a7fd0", 0),
    "RVTN.OBS":      ("#5cb85c", 0),
    "SLVTN.OBS":     ("#e08030", 0),
    "M4.OBS":        ("#b0b0b0", 0),
    "PLACEMENT_BLK": ("#e02020", 1),
    "M4.BLK":        ("#e02020", 1),
}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    name = (properties.source_name or "").split(" ")[0]
    pin = name.endswith(".PIN") and name.split(".")[0] in ("M4", "M5", "M7")
    style = styles.get(name, ("#202080", 0) if pin else None)
    properties.visible = style is not None
    if style:
        properties.fill_color = int(style[0][1:], 16)
        properties.frame_color = properties.fill_color
        properties.dither_pattern = style[1]
    view.set_layer_properties(iterator, properties)
    iterator.next()

box = view.active_cellview().cell.dbbox()
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
width = 1200
view.save_image(png_file, width, int(width * box.height() / box.width()))
