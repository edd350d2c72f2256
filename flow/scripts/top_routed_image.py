import os
import re

import pya

build = os.path.abspath(os.environ["ENGINE_DIR"])
settings = open(os.path.join(build, "synth/objects/asap7/pr_engine/base/vars.tcl")).read()


def setting(name):
    value = re.search(r'^set env\(%s\) "(.*)"$' % name, settings, re.M).group(1)
    return value.replace("$::env(FLOW_HOME)", os.environ["FLOW_HOME"]).split()


options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = setting("TECH_LEF") + setting("SC_LEF") + setting("ADDITIONAL_LEFS")
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(os.path.join(build, "final.def"), options, True)
view.max_hier()
view.zoom_fit()
view.save_image(os.path.join(build, "pr_engine_routed.png"), 1660, 792)
