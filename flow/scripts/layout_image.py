# Layout picture

import os

import pya

# Take level, source and target from klayout's -rd options
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_64x256.lef", "fakeram7_128x64.lef", "fakeram7_64x21.lef"]

# Read the placed DEF with the kit's LEFs and the tile's abstract
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = [os.path.join(platform, "lef", name) for name in lefs]
if level == "attn_top":
    config.lef_files = config.lef_files + [os.path.abspath("build/attn_tile/attn_tile.lef")]
print(f"layout_image: reading {source}")

# Draw the whole hierarchy and save a picture as wide as the die allows
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(source, options, True)
view.max_hier()

# Show cell and macro outlines, the upper supply mesh and blockages only
shown = ("OUTLINE", "PLACEMENT_BLK", "M8", "M9")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = view.cellview(properties.cellview()).layout().get_info(properties.layer_index()).name
    properties.visible = name in shown
    view.set_layer_properties(layer, properties)
    layer.next()
box = view.active_cellview().cell.dbbox()
width = int(width)
height = max(100, int(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(target, width, height)
print(f"layout_image: wrote {target}")
