"""Layout picture of a placed or routed level, for the README and run records.

    $PYTHON_EXE scripts/layout_picture.py DESIGN.def OUT.png [EXTRA.lef ...]
"""

import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Technology, cells and macros, then the caller's own abstracts
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name + ".lef")
         for name in ("fakeram7_256x34", "fakeram_256x64", "fakeregfile_64x64")]
lefs += [os.path.abspath(path) for path in sys.argv[3:]]

options = db.LoadLayoutOptions()
config = db.LEFDEFReaderConfiguration()
config.lef_files = lefs
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (235/0)"
config.produce_placement_blockages = False
config.produce_via_geometry = False
config.produce_special_routing = False
config.produce_lef_pins = False
config.produce_obstructions = False
options.lefdef_config = config

view = lay.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()

# Cell and macro outlines only, macros filled
for layer in view.each_layer():
    layer.visible = layer.source_layer == 235
    layer.fill_color = 0x2060c0
    layer.frame_color = 0x204080
    layer.dither_pattern = 5
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(picture, 1200, 640)
print(f"wrote {picture}")
