# Layout picture
# Run as: klayout -zz -rd def_path=IN.def -rd png_path=OUT.png [-rd show=REGIONS,M6,M7] -r scripts/layout_picture.py
# It draws the layers named in show, by default the cell and macro outlines and the placement regions,
# at 800 x 500 pixels, for runs/layout.png.

import os
import pya

# Read the DEF with the kit's LEFs
lef_folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(lef_folder, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
)]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_regions = True
config.region_layer = "REGIONS"

print("layout_picture: reading %s" % def_path)
view = pya.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()

# Show the layers that show names, by default the outlines and regions
shown = show.split(",") if "show" in globals() and show else ["OUTLINE", "REGIONS"]
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split(" ")[0]
    properties.visible = any(name.split(".")[0].split("/")[0] == item for item in shown)
    layer.next()

view.zoom_fit()
view.save_image(png_path, 800, 500)
print("layout_picture: wrote %s" % png_path)
