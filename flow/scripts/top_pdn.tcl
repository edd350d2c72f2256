source [file join [file dirname [info script]] top_setup.tcl]
read_db $::env(ENGINE_BUILD)/tap.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# RAILS AND STRAPS
# The M7 straps are the top's supply pins and its only layer over the partitions.
# A partition's current reaches them along its own M6 straps. At a pitch of
# 10.8 um (runs up to 24) that lateral path gave 3.44% of static drop in the
# partitions' north halves against the top's 2%; at 5.4 um the path is half as long.
# The M2 to M7 stacks get the same cut pitch as the partitions' M6 to M7 cuts:
# without it, run 19's route had 48,789 V6 spacing markers in those stacks.
define_pdn_grid -name top -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.8 -pitch 5.4 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.34 0.08}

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
