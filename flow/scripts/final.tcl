source flow/pr_bank/settings.tcl
source flow/scripts/libraries.tcl
read_db $::env(BANK_DIR)/5_2_route.odb

# FILL

# Every gap in the rows is filled, with decaps where they fit. The filler placer matches each
# gap to the threshold voltage of its neighbours, so every flavour is offered.
set fill_masters {}
foreach flavor {L R SL} {
    foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${kind}_ASAP7_75t_$flavor
    }
}
filler_placement $fill_masters
check_placement -verbose

global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}
source flow/scripts/supply_check.tcl
report_design_area

# FINAL VIEWS

# The database and the DEF are written before any extraction, which would drop the router's
# patches from them.
write_db $::env(BANK_DIR)/6_final.odb
write_def $::env(BANK_DIR)/6_final.def
write_verilog -remove_cells [concat $fill_masters $TAP_CELL_NAME] $::env(BANK_DIR)/6_final.v

# EXTRACTION

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $::env(BANK_DIR)/6_final.spef
