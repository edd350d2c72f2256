import os
import re

import pya

bank = os.environ["BANK_DIR"]
platform = open(os.path.join(bank, "platform.tcl")).read()
lefs = []
for name in ("TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS"):
    lefs += re.search(r"^set %s \{(.*)\}$" % name, platform, re.M).group(1).split()

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(os.path.join(bank, "6_final.def"), options, True)
view.max_hier()
view.zoom_fit()
view.save_image(os.path.join(bank, "pr_bank_route.png"), 1600, 1400)

# The README's picture is a small copy, written when SMALL_IMAGE names it.
small = os.environ.get("SMALL_IMAGE")
if small:
    view.save_image(small, 400, 350)
