# CLOCKS

create_clock -name clk -period 888.888 [get_ports clk]

# axi_aclk is clk divided by two from the same source, so both are declared from time 0 and
# every crossing between them is timed as an ordinary synchronous path.
create_clock -name axi_aclk -period 1777.776 -waveform {0 888.888} [get_ports axi_aclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE

# Functional mode: scan shift is off, so every scan flop takes D and the SRAM enables are live.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS

# The chip drives every input from a register or repeater next to the pin, and every output
# feeds one register or repeater within about 15 um.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS

# Budgets count from the mean clock arrival at the registers of each clock.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_aclk]

# Hits, from the deserializers next to the west edge
set_input_delay {*}$core_outside -max 400 [get_ports hit_*]
set_input_delay {*}$core_outside -min 0 [get_ports hit_*]

# Roads, to the serializers at the far east edge of the chip
set_output_delay {*}$core_outside -max 440 [get_ports road_*]
set_output_delay {*}$core_outside -min 0 [get_ports road_*]

# AXI4-Lite
set_input_delay {*}$axi_outside -max 800 [get_ports s_axi_* -filter "direction == input"]
set_input_delay {*}$axi_outside -min 0 [get_ports s_axi_* -filter "direction == input"]
set_output_delay {*}$axi_outside -max 800 [get_ports s_axi_* -filter "direction == output"]
set_output_delay {*}$axi_outside -min 0 [get_ports s_axi_* -filter "direction == output"]

# Resets. rst_n comes from the chip's reset logic in clk and takes the hit budget, which leaves
# about 460 ps for the 173 um from the north pins to its first register at the spine.
# axi_aresetn arrives with the AXI signals and takes their budget.
set_input_delay {*}$core_outside -max 400 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_input_delay {*}$axi_outside -max 800 [get_ports axi_aresetn]
set_input_delay {*}$axi_outside -min 0 [get_ports axi_aresetn]

# Scan chains. The tester holds them still in functional mode, so a short 100 ps budget keeps
# their paths timed without asking for a register at the north pins.
set core_scan_in [get_ports [lmap j {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {format {scan_in[%d]} $j}]]
set core_scan_out [get_ports [lmap j {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {format {scan_out[%d]} $j}]]
set_input_delay {*}$core_outside -max 100 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 100 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# Chain 16 holds the axi_aclk flops.
set_input_delay {*}$axi_outside -max 100 [get_ports {scan_in[16]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$axi_outside -max 100 [get_ports {scan_out[16]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[16]}]
