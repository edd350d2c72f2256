source flow/pr_bank/settings.tcl
source flow/scripts/libraries.tcl
read_db $::env(BANK_DIR)/2_4_scan.odb
source flow/scripts/constraints.tcl
set_dont_use $::env(BANK_DONT_USE)

# GLOBAL PLACEMENT

# The density target keeps every slot region below the density that the ECO needs.
global_placement -density $place_density -timing_driven -routability_driven \
    -pad_left 1 -pad_right 1

source flow/scripts/port_registers.tcl

# SCAN CHAINS

source flow/scripts/scan_stitch.tcl

# LEGALIZATION

# The cells are put on rows here already, so that this database can be held to the keep-outs
# and the tap distance.
detailed_placement
check_placement -verbose

# CHECKS

# Timing-driven placement adds buffers, which join the supply nets here.
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}
source flow/scripts/supply_check.tcl
estimate_parasitics -placement
if {![check_setup -verbose]} {
    utl::error FLW 2 "check_setup found unconstrained or unclocked logic"
}
report_design_area
report_worst_slack -max
report_tns

write_db $::env(BANK_DIR)/3_global_place.odb
