source [file join [file dirname [info script]] top_setup.tcl]
read_db $::env(ENGINE_BUILD)/eco_hold.odb

# FILL
# Plain fillers only, since decap cells placed after routing can break the
# spacing to wires already drawn.
set fill_masters {}
foreach flavour {L R SL} {
  lappend fill_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_masters
check_placement -verbose

# SUPPLIES
global_connect
check_supply_pins

write_db $::env(ENGINE_BUILD)/final.odb
write_def $::env(ENGINE_BUILD)/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(ENGINE_BUILD)/final.v

# EXTRACTION
# The partitions are abstracts here, so the SPEF holds the top's own nets.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ENGINE_BUILD)/final.spef
