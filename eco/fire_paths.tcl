source flow/pr_bank/settings.tcl
source flow/scripts/libraries.tcl
read_db $::env(BANK_DIR)/6_final.odb
set ::clock_tree_built 1
source flow/scripts/constraints.tcl
foreach corner $corners {
    read_spef -corner $corner $::env(BANK_DIR)/6_final.spef
}

# FULL PERIOD

# The patch has used the 190 ps that the base kept on the paths through the fire nets, so the
# ECO revision is timed here at the full period, as sign-off times it.
unset_path_exceptions -through $fire_nets
set road_fire [get_nets -regexp {g_slot\[\d\]\.u_slot/road_fire\[\d\]}]
if {[llength $road_fire] != 64} {
    utl::error FLW 150 "Found [llength $road_fire] of the 64 new fire nets."
}

file mkdir $::env(BANK_DIR)/reports
utl::teeFileBegin $::env(BANK_DIR)/reports/fire_paths.txt
puts "MODE func, extracted parasitics, propagated clock, full period on the fire paths"

foreach corner $corners {
    puts "CORNER $corner"
    puts [format "worst setup %.1f ps, worst hold %.1f ps" \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
    report_checks -path_delay max -scenes $corner -through $road_fire -group_path_count 8 -endpoint_path_count 1 -format end
    report_checks -path_delay min -scenes $corner -through $road_fire -group_path_count 4 -endpoint_path_count 1 -format end
    report_checks -path_delay max -scenes $corner -through $road_fire -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
report_tns
report_tns -min

utl::teeFileEnd
