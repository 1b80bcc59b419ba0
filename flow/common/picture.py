# ============================================================================
# picture.py   Layout picture of a placed or routed block
# ============================================================================
# klayout -zz -r flow/common/picture.py -rd def_file=BLOCK.def -rd lefs=A.lef,B.lef
#   -rd out=PICTURE.png [-rd width=1200]

import pya

# ============================================================================
# Read the block
# ============================================================================
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [path for path in lefs.split(",") if path]
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_placement_blockages = False
lefdef.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ============================================================================
# Draw
# ============================================================================
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, True)
view.max_hier()
view.zoom_fit()

# Cell outlines in grey, macros and tiles by their own outline, wires by layer
colours = {"OUTLINE": 0x808080, "Metal1": 0xb0c4de, "Metal2": 0x4682b4, "Metal3": 0x2e8b57,
           "Metal4": 0xdaa520, "Metal5": 0xcd5c5c, "TopMetal1": 0x8b008b, "TopMetal2": 0x483d8b}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    info = layout.get_info(properties.layer_index()) if properties.layer_index() >= 0 else None
    key = info.name if info and info.name else ""
    for label, colour in colours.items():
        if key.startswith(label):
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 1 if label == "OUTLINE" else 2
    layer.next()

width = int(globals().get("width", 1200))
box = top.dbbox()
height = int(width * box.height() / box.width())
view.save_image(out, width, height)
