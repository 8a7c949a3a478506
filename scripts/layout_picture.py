import os

import klayout.db as db
import klayout.lay as lay

flow = os.environ["FLOW_HOME"] + "/platforms/asap7"
lefs = [
    flow + "/lef/asap7_tech_1x_201209.lef",
    flow + "/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    flow + "/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    flow + "/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    flow + "/lef/fakeregfile_32x46.lef",
    flow + "/lef/fakeregfile_128x64.lef",
    os.path.abspath("views/pmc_bond_array.lef"),
] + [path for path in os.environ.get("EXTRA_LEF", "").split() if path]

# lef and def in, picture out
options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()
view.add_missing_layers()
view.zoom_fit()
view.save_image(os.environ["PNG"], int(os.environ.get("WIDTH", "800")), int(os.environ.get("HEIGHT", "800")))
