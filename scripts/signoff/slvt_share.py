#!/usr/bin/env python3
# Usage: slvt_share.py bank|engine   (engine also judges the full design)
import re
import sys

sys.dont_write_bytecode = True
from levels import bank_netlist, engine_netlist, fail, level_argument

level = level_argument("slvt_share")
check = f"slvt_share {level}"
limit = 25.0


def count(netlist):
    cells = re.findall(r"^\s*\w+_ASAP7_75t_(R|L|SL)\s", netlist.read_text(), re.M)
    if not cells:
        fail(check, f"no standard cells in {netlist}")
    return cells.count("SL"), len(cells)


# SHARES
# The full design counts the top's own cells once and the partition's eight times.
bank_slvt, bank_cells = count(bank_netlist(check))
shares = {"pr_bank": (bank_slvt, bank_cells)}
if level == "engine":
    top_slvt, top_cells = count(engine_netlist(check))
    shares["pr_engine own"] = (top_slvt, top_cells)
    shares["full design"] = (top_slvt + 8 * bank_slvt, top_cells + 8 * bank_cells)

figures = ", ".join(f"{name} {100 * slvt / cells:.1f}% ({slvt} of {cells})" for name, (slvt, cells) in shares.items())
over = [name for name, (slvt, cells) in shares.items() if 100 * slvt / cells > limit]
if over:
    fail(check, f"SLVT above {limit:.0f}% in {', '.join(over)}: {figures}")
print(f"PASS {check}: {figures}, limit {limit:.0f}%")
