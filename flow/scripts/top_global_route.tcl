source [file join [file dirname [info script]] top_stage_setup.tcl]
read_db $::env(ENGINE_BUILD)/cts.odb
source $::env(SET_RC_TCL)
set ::clock_tree_built 1
read_project_sdc
set_dont_use $::env(ENGINE_DONT_USE)

# LAYERS
# Signals use M2 to M7 and clocks M4 to M7. The partitions' abstracts block M1
# to M6, so only M7 crosses them. The first detailed route of the top ended
# with most of its violations on M2 (end-of-line keep-outs and shorts beside
# the rails), which carried 44% of the wire, so the lower layers keep more of
# their tracks free and the long spine nets go higher.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.20
set_global_routing_layer_adjustment M7 0.15

# GLOBAL ROUTE
file mkdir $::env(ENGINE_BUILD)/reports
pin_access
global_route -congestion_report_file $::env(ENGINE_BUILD)/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR ON ROUTED WIRES
repair_design
global_route -start_incremental
move_into_rows
detailed_placement
global_route -end_incremental -congestion_report_file $::env(ENGINE_BUILD)/reports/congestion_repair_design.rpt
estimate_parasitics -global_routing

set setup_margin 5
set hold_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
global_route -start_incremental
move_into_rows
detailed_placement
global_route -end_incremental -congestion_report_file $::env(ENGINE_BUILD)/reports/congestion_repair_timing.rpt
check_placement -verbose

# SUPPLIES OF NEW CELLS
global_connect
check_supply_pins

# REPORTS
estimate_parasitics -global_routing
check_constrained
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

write_db $::env(ENGINE_BUILD)/global_route.odb
