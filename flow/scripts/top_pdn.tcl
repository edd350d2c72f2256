source [file join [file dirname [info script]] top_setup.tcl]
read_db $::env(ENGINE_BUILD)/tap.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# RAILS AND STRAPS
# The M7 straps are the top's supply pins and its only layer over the partitions.
define_pdn_grid -name top -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}

# PARTITION SUPPLY PINS
# pdngen puts M6 to M7 cuts 34 nm apart, below the deck's 45 nm, so the cut
# pitch is given.
define_pdn_grid -name partitions -macro -cells pr_bank
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# SUPPLY CHECKS
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(ENGINE_BUILD)/pdn.odb
