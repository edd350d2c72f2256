include = "signoff/pr_bank.limits.toml"
design = "designs/pr_bank_eco.json"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# The ECO revision: the patched RTL synthesized with the base's settings, and the base's
# routed database with the change made on it (eco/eco.mk).
[files]
synth = "build/pr_bank_eco/1_synth.v"
odb = "build/pr_bank_eco/6_final.odb"
gds = "build/pr_bank_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pr_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pr_bank_shift.sdc"]

# Partition budgets, as in the base: the top takes 500 ps of the cycle on each side of the
# pins, and every port is registered within 15 um inside the partition.
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan flops and their chains are added by the flow after synthesis.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after synthesis"

# Floorplan, macros, pins and clock tree stay as the signed-off base left them.
[frozen]
start = "build/pr_bank/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_cfg/quorum[4]*",     # new sink of the quorum register's leaf
    "quorum_active[4]*",    # new sink of the leaf of quorum_active[3]
]
reason = "the two bit 4 flops are new sinks on existing clock leaves, beside the other bits of their registers, as the specification asks"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 400
