# Layout picture from a DEF: cells, macros and pins, without routing and supply layers
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
extra_lefs = [os.path.abspath(name) for name in sys.argv[3:]]

# views of the kit and of our own blocks
kit = os.environ["FLOW_HOME"] + "/platforms/asap7/lef"
lefs = [kit + "/asap7_tech_1x_201209.lef"]
lefs += sorted(glob.glob(kit + "/asap7sc7p5t_28_*_1x_220121a.lef"))
lefs += [kit + "/fakeram_256x128.lef", kit + "/fakeram7_64x256.lef"]
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs + extra_lefs
config.macro_resolution_mode = 1
options.lefdef_config = config

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# M1 shows the placed cells, OBS the macros
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    name = node.source.split(" ")[0]
    node.visible = name in ("M1", "OUTLINE") or name.endswith(".OBS") or name.endswith(".PIN")
    layers.next()

view.zoom_fit()
view.save_image(png_file, 1200, 400)
