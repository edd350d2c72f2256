source flow/pr_bank/settings.tcl
source flow/scripts/libraries.tcl
read_db $::env(BANK_DIR)/5_1_global_route.odb

# DETAILED ROUTE

file mkdir $::env(BANK_DIR)/reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
detailed_route -output_drc $::env(BANK_DIR)/reports/route_drc.rpt \
    -droute_end_iter 64 -verbose 1

# ANTENNAS

# The ASAP7 technology LEF states no antenna rule, so there is nothing to repair. The check
# still runs, so that a rule added to the LEF shows up here.
check_antennas -report_file $::env(BANK_DIR)/reports/antennas.rpt

write_db $::env(BANK_DIR)/5_2_route.odb
