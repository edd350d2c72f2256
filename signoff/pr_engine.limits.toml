# Engine top level: shared logic and eight pattern bank partitions
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.888888
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["axi_aclk"]
modes = ["func"]
period_ns = 1.777777
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["hit_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["road_*"]
modes = ["func"]
output_ns = [0.0, 0.440]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]

[[goal]]
figure = "bench_hits_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 13

# Outline at RTL freeze: 838 x 396 um, eight partition outlines, 10 um channels and the spine
[[goal]]
figure = "die_area_um2"
max = 331848
