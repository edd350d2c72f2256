source flow/pr_bank/settings.tcl
source flow/scripts/libraries.tcl
read_db $::env(BANK_DIR)/3_global_place.odb
source flow/scripts/constraints.tcl
set_dont_use $::env(BANK_DONT_USE)
estimate_parasitics -placement

# ELECTRICAL REPAIR

# Both modes hold scan_en by case analysis, and the resizer leaves a constant net alone, so
# the enable of every scan flop would stay one unbuffered net. It is released for the
# electrical repair, and the constraints are read again afterwards.
unset_case_analysis [get_ports scan_en]
buffer_ports
repair_design -slew_margin 10 -cap_margin 10
repair_tie_fanout -separation 5 [get_lib_pins */[join $TIELO_CELL_AND_PORT /]]
repair_tie_fanout -separation 5 [get_lib_pins */[join $TIEHI_CELL_AND_PORT /]]
source flow/scripts/constraints.tcl

# TIMING REPAIR

# Setup is repaired to 45 ps of slack, 5% of the period, which the clock tree will take.
estimate_parasitics -placement
repair_timing -setup -setup_margin 45 -repair_tns 100

# DETAILED PLACEMENT

set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY CHECK

global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}
source flow/scripts/supply_check.tcl

# REPORTS

estimate_parasitics -placement
if {![check_setup -verbose]} {
    utl::error FLW 2 "check_setup found unconstrained or unclocked logic"
}
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(BANK_DIR)/3_place.odb
write_def $::env(BANK_DIR)/3_place.def
