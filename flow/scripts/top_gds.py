import os
import re

import pya

build = os.path.abspath(os.environ["ENGINE_DIR"])
flow_home = os.environ["FLOW_HOME"]
settings = open(os.path.join(build, "synth/objects/asap7/pr_engine/base/vars.tcl")).read()


def setting(name):
    value = re.search(r'^set env\(%s\) "(.*)"$' % name, settings, re.M).group(1)
    return value.replace("$::env(FLOW_HOME)", flow_home).split()


# DEF WITH THE KIT'S LAYER MAP
technology = pya.Technology()
technology.load(os.path.join(flow_home, "platforms/asap7/KLayout/asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = setting("TECH_LEF") + setting("SC_LEF") + setting("ADDITIONAL_LEFS")

layout = pya.Layout()
layout.read(os.path.join(build, "final.def"), options)
top = layout.cell("pr_engine")

# CELL LAYOUTS
# The DEF reader fills each cell with its LEF view. Those are emptied and the
# kit's GDS put in their place, so every cell stays an instance of its own
# layout. The partition is streamed as an instance of its own GDS once that
# exists, and is an empty black box until then.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

sources = setting("GDS_FILES")
bank_gds = os.environ.get("BANK_GDS", "")
if bank_gds and os.path.exists(bank_gds):
    sources.append(bank_gds)
else:
    print("pr_bank has no GDS yet and is streamed as an empty cell")
for source in sources:
    layout.read(source)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell("pr_engine").copy_tree(top)

# The SRAM models inside the partition have no layout of their own, as in the
# partition's GDS. KLayout ends with status 0 on SystemExit, so a fault here
# is raised as an error.
empty = sorted(cell.name for cell in streamed.each_cell()
               if cell.is_empty() and cell.name != "pr_bank" and not cell.name.startswith("fake"))
if empty:
    raise RuntimeError("cells without layout: " + " ".join(empty))
orphans = [cell.name for cell in streamed.each_cell() if cell.name != "pr_engine" and cell.parent_cells() == 0]
if orphans:
    raise RuntimeError("cells outside the top: " + " ".join(orphans))

streamed.write(os.environ.get("GDS_OUT", os.path.join(build, "pr_engine.gds")))
