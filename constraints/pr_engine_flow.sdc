# PARTITION PORT MARGIN

# The flow closes every path into and out of a partition pin with 10 ps more setup uncertainty
# than sign-off, so that the frozen top still meets the views of the ECO partition. The stages
# after the tree read this file after the mode's own SDC.
set partition_margin 10

# A pin's clock uncertainty replaces that of its clock, so the hold figure is given again.
set partition_setup_uncertainty [expr {25 + $partition_margin}]
set partition_hold_uncertainty 8

# Paths into the partitions end at their clk pins.
set bank_clock_pins [get_pins u_bank*/clk]
set_clock_uncertainty -setup $partition_setup_uncertainty $bank_clock_pins
set_clock_uncertainty -hold $partition_hold_uncertainty $bank_clock_pins

# Paths out of the partitions end at the top's registers and clock gates that they reach. Their
# other paths get the margin too.
set capture_clock_pins {}
set bank_outputs [get_pins -of_objects [get_cells u_bank*] -filter "direction == output"]
foreach path_end [find_timing_paths -path_delay max -through $bank_outputs \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend capture_clock_pins {*}[get_pins -of_objects [get_cells -of_objects [$path_end pin]] -filter "is_register_clock"]
}
if {![llength $capture_clock_pins]} {
  error "no top register captures a partition output: are the partitions clocked?"
}
set_clock_uncertainty -setup $partition_setup_uncertainty $capture_clock_pins
set_clock_uncertainty -hold $partition_hold_uncertainty $capture_clock_pins
