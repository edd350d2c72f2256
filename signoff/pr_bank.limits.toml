# Pattern bank partition (one hardened block, eight instances at the top)
kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeregfile_128x64 = 2.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.888888
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Outline at RTL freeze: 192 x 168 um, the 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 32256
