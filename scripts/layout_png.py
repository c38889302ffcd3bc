# ============================================================================
# layout_png.py : layout picture of a DEF or GDS
# ============================================================================
# klayout -zz -r scripts/layout_png.py -rd layout=X.def -rd lefs=A.lef,B.lef -rd out=X.png [-rd width=1200]

import pya

layout_file = layout
lef_files   = [name for name in lefs.split(",") if name] if "lefs" in globals() else []
pixels      = int(width) if "width" in globals() else 1200

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(layout_file, options, True)
view.max_hier()
view.zoom_fit()

box    = view.active_cellview().cell.dbbox()
height = max(200, int(pixels * box.height() / box.width()))
view.save_image(out, pixels, height)
print("wrote", out, pixels, "x", height)
