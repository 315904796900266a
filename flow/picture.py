# Renders a DEF with its LEFs to a PNG, for a look at the placement or the routing.
# klayout -zz -r flow/picture.py -rd def=FILE.def -rd png=FILE.png
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef",
                    "RM_IHPSG13_1P_1024x64_c2_bm_bist.lef")

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef"), sram]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_blockages = True
config.produce_regions = True
config.produce_labels = False
config.produce_lef_labels = False
config.produce_pin_names = False
config.produce_obstructions = False

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("background-color", "#ffffff")
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.zoom_fit()
view.save_image_with_options(png, 1600, 1000, 0, 0, 0, pya.DBox(), False)
