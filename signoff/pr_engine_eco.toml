include = "signoff/pr_engine.limits.toml"
design = "designs/pr_engine_eco.json"

# The top holds eight partitions and about 190,000 cells flat, so its tools get longer time-outs.
patience = 4

# axi_aclk is clk divided by two at the chip's clock generator, so the two
# keep a fixed phase and every crossing between them is timed as an
# ordinary path (Specification, Clocks, resets and modes).
related_clocks = [["clk", "axi_aclk"]]

# The frozen top of the release build with the quorum bit 4 revision of the partition in all
# eight places: its GDS, the views written from its routed database, and its own sign-off run.
[vars]
bank_eco = "build/pr_bank_eco"
bank_eco_run = "build/signoff/pr_bank_eco"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "pr_bank"
lef = "build/pr_bank/pr_bank.lef"
gds = "$bank_eco/6_final.gds"
lib = { slow = "$bank_eco/views/pr_bank_slow.lib", typical = "$bank_eco/views/pr_bank_typical.lib", fast = "$bank_eco/views/pr_bank_fast.lib" }
report = "$bank_eco_run/report.json"

# The top's database and netlist are the base's own files, so the top is frozen by
# construction and has no [frozen] table. Only its GDS is streamed again, with the revised
# partition (eco/eco.mk, eco-gds-pr_engine).
[files]
synth = "build/pr_engine/synth.v"
odb = "build/pr_engine/final.odb"
gds = "build/pr_engine_eco/pr_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/pr_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pr_engine_shift.sdc"]

# The core reset comes from the chip's reset logic in clk and takes the hit
# budget. axi_aresetn arrives with the AXI signals and takes theirs.
[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["axi_aresetn"]
input_ns = [0.0, 0.8]

# Scan ports carry data only in shift mode, where the tester takes 4 ns of
# the 10 ns period each way. In functional mode the tester holds them still
# and they keep a short budget.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# In shift mode the functional ports keep their functional budgets.
[[timing.port]]
name = ["hit_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["road_*"]
modes = ["shift"]
output_ns = [0.0, 0.44]

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every input is driven by a register or repeater next to the pin, and every
# output feeds one within about 15 um.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan flops and the top's chains are added by the flow after synthesis.
[[inserted]]
hold = { scan_en = 0, "u_bank*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after synthesis; the top's flops come first on each chain, so the partitions' scan inputs are rewired, and with scan_en low the partitions ignore them"

# Bits 29:24 of a road word are 0 (Interface, Road lane), so the road
# register drives them from tie cells.
[[allow]]
what = "constant_output"
names = ["road_data[24]", "road_data[25]", "road_data[26]", "road_data[27]", "road_data[28]", "road_data[29]"]
reason = "bits 29:24 of every road word are 0 by the road format"
