import os
import sys

import klayout.db as db
import klayout.lay as lay

# klayout -zz -r flow/layout_picture.py -rd def=DEF -rd lefs=LEF1,LEF2 -rd png=OUT -rd width=PIXELS
def_file = globals()["def"]
lef_files = lefs.split(",")
picture = png
pixels = int(width)

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(def_file, options, True)
# Flattened, so that no cell frame or name is drawn
layout = view.cellview(0).layout()
layout.top_cell().flatten(True)
view.max_hier()
view.zoom_fit()

# Cell and macro outlines hollow, Metal5 and TopMetal1 straps faint, the rest hidden
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
styles = {"OUTLINE": (0xc8c8c8, 1), "Metal5": (0x4080ff, 3), "TopMetal1": (0xd04040, 3), "TopMetal2": (0x40a040, 3)}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    style = next((value for key, value in styles.items() if key in properties.source and ".PIN" not in properties.source), None)
    properties.visible = style is not None
    if style:
        properties.frame_color = style[0]
        properties.fill_color = style[0]
        properties.dither_pattern = 1 if style[1] == 1 else 12
    view.set_layer_properties(layers, properties)
    layers.next()

box = layout.top_cell().dbbox()
height = max(1, int(pixels * box.height() / box.width()))
view.save_image(picture, pixels, height)
print(f"layout_picture: {picture} {pixels} x {height}")
