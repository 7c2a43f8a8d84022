# =============================================================================
# layout_image.py  Picture of a DEF or GDS for the README
# =============================================================================

# Run as: klayout -zz -r scripts/layout_image.py -rd layout=FILE -rd image=OUT.png
#         [-rd lefs="A.lef B.lef"] (LEF views, technology first, for a DEF)

import pya

layout_file = layout
image_file = image
lef_files = lefs.split() if "lefs" in globals() and lefs else []

options = pya.LoadLayoutOptions()
if lef_files:
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(layout_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Power straps and fill hide the cells and the macro row
for layer in view.each_layer():
    name = layer.source
    if any(tag in name for tag in ("M8", "M9", "V7", "V8", "FILL", "BLK", "BLOCK", "OBS")):
        layer.visible = False

view.save_image(image_file, 1200, 620)
