# CLOCK

create_clock -name clk -period 888.888 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so their arcs and setup checks carry twice the standard derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# MODE

# Functional mode: scan shift is off, so every scan flop takes D and the SRAM enables are live.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS

# Every input, the clock too, comes from a register or buffer of the top in the spine next to
# the pin edge.
# The abstract for the top is written with ::abstract_view set and no drivers, because
# write_timing_model would add the driving cell into every arc.
if {![info exists ::abstract_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Every output feeds one register or repeater of the top within about 15 um of the pin:
# 0.5 fF of pin and 2.6 fF of wire, rounded up.
set_load 4 [all_outputs]

# PORT BUDGETS

# Budgets count from the mean clock arrival at the bank's registers. The top takes 500 ps
# of each crossing, so the bank has 389 ps from pin to register and from register to pin.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Hit interface
set_input_delay {*}$outside -max 500 [get_ports hit_*]
set_input_delay {*}$outside -min 0 [get_ports hit_*]

# Road interface
set_output_delay {*}$outside -max 500 [get_ports {road_valid road_event* road_pattern*}]
set_output_delay {*}$outside -min 0 [get_ports {road_valid road_event* road_pattern*}]
set_input_delay {*}$outside -max 500 [get_ports road_credit]
set_input_delay {*}$outside -min 0 [get_ports road_credit]

# Drop reports
set_output_delay {*}$outside -max 500 [get_ports {end_* drop_*}]
set_output_delay {*}$outside -min 0 [get_ports {end_* drop_*}]

# Configuration
set_input_delay {*}$outside -max 500 [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$outside -max 500 [get_ports {cfg_ack cfg_error cfg_rdata* cfg_idle}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_ack cfg_error cfg_rdata* cfg_idle}]

# Reset, registered once more at the pin before it fans out
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan chains, which continue through the top's flops and the other chain of the pair
set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
