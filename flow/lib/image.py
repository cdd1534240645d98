# Layout picture from a placed DEF

import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
lef_files = sys.argv[4:]
routed = png_file.endswith("final.png")

# Read cell outlines, pins and the power straps
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.paths_relative_to_cwd = True
# Only the LEF files named: a block's own abstract may lie beside its DEF
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_routing = routed
config.produce_via_geometry = False
config.produce_obstructions = False
config.produce_lef_pins = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Draw macros on a layer of their own
macro_layer = layout.layer(db.LayerInfo(200, 0, "MACRO"))
for instance in top.each_inst():
    box = instance.dbbox()
    if box.width() * box.height() > 50.0:
        top.shapes(macro_layer).insert(box)
print(f"image: {def_file} read, {top.dbbox().width():.1f} x {top.dbbox().height():.1f} um")

# Colour by layer name: cells grey, macros blue, M5 straps green, pins red
styles = {
    "OUTLINE": (0x9a9a9a, 0x606060, 1),
    "MACRO": (0x3a6ea5, 0x1d3f66, 0),
    "M5": (0x4caf50, 0x4caf50, 0),
    "M8": (0xe0a030, 0xe0a030, 0),
    "M9": (0xc05020, 0xc05020, 0),
}

# Routed pictures leave out the cells, which the fill makes a solid area, and
# the M8 and M9 straps, and draw the macros as outlines under the buses'
# layers, M6 and M7
if routed:
    for name in ("OUTLINE", "M8", "M9"):
        styles.pop(name)
    styles.update({
        "MACRO": (0x3a6ea5, 0x1d3f66, 1),
        "M6": (0xb070c0, 0xb070c0, 2),
        "M7": (0x4080c0, 0x4080c0, 2),
    })
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.add_missing_layers()
view.max_hier()
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current().dup()
    name = props.source_name
    if name in styles:
        fill, frame, pattern = styles[name]
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = pattern
        props.visible = True
    elif name.endswith(".PIN") and not (routed and name.split(".")[0] in ("M8", "M9")):
        props.fill_color = 0xd02020
        props.frame_color = 0xd02020
        props.dither_pattern = 0
        props.visible = True
    else:
        props.visible = False
    view.set_layer_properties(iterator, props)
    iterator.next()

# Save at the layout's aspect ratio
view.zoom_fit()
box = top.dbbox()
height = max(200, int(width * box.height() / box.width()))
view.save_image(png_file, width, height)
print(f"image: wrote {png_file} ({width} x {height})")
