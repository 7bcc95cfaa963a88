# a picture of a saved stage from its DEF: klayout -zz -r picture.py -rd def=DEF -rd out=PNG
import os
import pya

lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef"
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [lef_dir + "/" + name + ".lef" for name in (
    "asap7_tech_1x_201209", "asap7sc7p5t_28_R_1x_220121a", "asap7sc7p5t_28_L_1x_220121a",
    "asap7sc7p5t_28_SL_1x_220121a", "fakeregfile_128x64", "fakeregfile_64x64")]

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(out, 900, 1080)
