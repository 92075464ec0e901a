"""Layout picture of a placed level"""

import os
import sys

import klayout.db as db
import klayout.lay as lay

# Read the DEF with the kit's technology and cell views
def_path, png_path = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef", "fakeram_256x64.lef")]
# Partition abstracts for a top-level DEF follow as further arguments
config.lef_files = config.lef_files + sys.argv[3:]
config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(def_path, options)
print(f"layout_png: read {def_path}, {layout.top_cell().name}")

# Draw the top cell at a small size
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.load_layout(def_path, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 640, 560)
print(f"layout_png: wrote {png_path}")
