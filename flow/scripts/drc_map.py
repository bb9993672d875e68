# Picture of the detailed router's violations over a placed layout
# Usage: drc_map.py DEF REPORT PNG [LEF ...]
# The macros' outlines come from the DEF, each violation is drawn as a 2 um square
# at its place in the router's report, and the cells are left out.
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, report, png_file = sys.argv[1], sys.argv[2], sys.argv[3]
extra_lefs = [os.path.abspath(name) for name in sys.argv[4:]]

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
layout = view.active_cellview().layout()
top = view.active_cellview().cell

# violations
pattern = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\) - \(\s*([-\d.]+),\s*([-\d.]+)\)")
marker = layout.layer(db.LayerInfo(9999, 0, "violations"))
count = 0
listed = 0
with open(report) as handle:
    for line in handle:
        if line.startswith("violation type:"):
            listed += 1
        found = pattern.search(line)
        if not found:
            continue
        x0, y0, x1, y1 = (float(value) for value in found.groups())
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        top.shapes(marker).insert(db.DBox(cx - 1.0, cy - 1.0, cx + 1.0, cy + 1.0))
        count += 1
if count != listed:
    sys.exit(f"drc_map: {listed} violations listed in {report} but {count} places read")

layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    name = node.source.split(" ")[0]
    node.visible = name == "OUTLINE" or name.endswith(".OBS")
    layers.next()
node = lay.LayerPropertiesNode()
node.source = "violations 9999/0"
node.fill_color = 0xFF0000
node.frame_color = 0xFF0000
node.dither_pattern = 0
view.insert_layer(view.end_layers(), node)

view.zoom_fit()
view.save_image(png_file, 1800, 600)
print(f"drc_map: {count} violations drawn")
