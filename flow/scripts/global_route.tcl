source flow/pr_bank/settings.tcl
source flow/scripts/libraries.tcl
read_db $::env(BANK_DIR)/4_spares.odb
set ::clock_tree_built 1
source flow/scripts/constraints.tcl
set_dont_use $::env(BANK_DONT_USE)

# ROUTING LAYERS

# M2 carries a supply rail on every row, and the SRAM pins and obstructions fill M4 over a
# third of the core, so both keep more of their tracks free than the layers above.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.20

# GLOBAL ROUTE

file mkdir $::env(BANK_DIR)/reports
pin_access
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $::env(BANK_DIR)/reports/congestion.rpt

# REPAIR ON ROUTED WIRES

# Slew, capacitance and timing are repaired once more on the global routes, and the cells that
# move are routed again incrementally. Hold gets 25 ps of margin, because the first routed
# partition read up to 17 ps worse at sign-off than here.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 25 -max_buffer_percent 20
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(BANK_DIR)/reports/congestion_repair.rpt

# SUPPLY CHECK

global_connect
source flow/scripts/supply_check.tcl

# REPORTS

estimate_parasitics -global_routing
report_design_area
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -format end
    report_checks -path_delay min -scenes $corner -format end
}
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(BANK_DIR)/5_1_global_route.odb
