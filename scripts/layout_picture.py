# ============================================================================
# layout_picture.py  PNG of a placed DEF for the run record
# ============================================================================
# Run as: klayout -zz -r scripts/layout_picture.py -rd layout=FILE -rd lefs="A B" -rd png=FILE
import os
import pya

layout_options = pya.LoadLayoutOptions()
# LEF paths would count from the DEF's folder
layout_options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs.split()]
layout_options.lefdef_config.read_lef_with_def = False
layout_options.lefdef_config.produce_cell_outlines = True
layout_options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(layout, layout_options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")

# Colours by layer: cell and macro outlines, keep-outs, pins and straps
styles = {
    "OUTLINE":       (0x404040, 0xd8d8d8, 1),
    "PLACEMENT_BLK": (0xe08080, 0xf0c0c0, 2),
    "Metal2.PIN":    (0xd00000, 0xd00000, 0),
    "Metal3.PIN":    (0xd00000, 0xd00000, 0),
    "Metal5":        (0x2060c0, 0x2060c0, 1),
    "TopMetal1":     (0x20a040, 0x20a040, 1),
    "TopMetal1.PIN": (0x20a040, 0x20a040, 1),
}
layout = view.active_cellview().layout()
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    name = layout.get_info(layers.current().layer_index()).name
    if name in styles:
        node.frame_color, node.fill_color, node.dither_pattern = styles[name]
        node.visible = True
    else:
        node.visible = False
    view.set_layer_properties(layers, node)
    layers.next()

view.zoom_fit()
view.save_image(png, 700, 2000)
print("layout_picture: wrote " + png)
