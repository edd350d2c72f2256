import glob
import os
import re
import sys

import pya

bank = os.environ["BANK_DIR"]
flow_home = os.environ["FLOW_HOME"]
sys.path.insert(0, os.path.join(flow_home, "util"))
from def2stream import merge_gds  # noqa: E402
from generate_klayout_tech import generate_klayout_tech  # noqa: E402

platform = open(os.path.join(bank, "platform.tcl")).read()


def setting(name):
    return re.search(r"^set %s \{(.*)\}$" % name, platform, re.M).group(1).split()


platform_dir = setting("PLATFORM_DIR")[0]

# LAYER MAP

# The platform's technology file carries the layer map. Its LEF paths are written relative to
# the DEF's folder, which is where KLayout looks for them.
tech_file = os.path.join(bank, "klayout.lyt")
generate_klayout_tech(
    template_lyt=os.path.join(platform_dir, "KLayout", "asap7.lyt"),
    output_lyt=tech_file,
    lef_files=setting("TECH_LEF") + setting("SC_LEF") + setting("ADDITIONAL_LEFS"),
    reference_dir=bank,
    map_files=[],
    use_relative_paths=True,
)

# STREAM

# The cells stay instances of the kit's layouts. The SRAMs have no layout in the kit, so their
# cells are left empty, as in the flow's own GDS_ALLOW_EMPTY.
errors = merge_gds(
    pya_mod=pya,
    tech_file=tech_file,
    layer_map="",
    in_def=os.path.join(bank, "6_final.def"),
    design_name="pr_bank",
    in_files=" ".join(sorted(glob.glob(os.path.join(platform_dir, "gds", "*.gds")))),
    seal_file="",
    out_file=os.path.join(bank, "6_final.gds"),
    allow_empty="fake.*",
)
sys.exit(1 if errors else 0)
