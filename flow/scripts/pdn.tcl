source flow/pr_bank/settings.tcl
source flow/scripts/libraries.tcl
read_db $::env(BANK_DIR)/2_2_tapcell.odb

# SUPPLY NETS

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID

# Rails on M1 and M2, straps on M5 and M6, and the M6 straps become the block's supply pins.
# The M5 straps feed the rails. At a 5.4 um pitch the worst drop of the frozen-RTL build was at
# a clock buffer on a rail end beside a bitmap SRAM, fed from one side (1.15% against the
# partition's 1%, runs/signoff_bank_second.rst); a 3.6 um pitch shortens such rail ends by a third.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 3.6 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID

# The SRAMs' supply rails run east to west on M4 across the whole macro. The M5 straps that
# cross a macro join its rails there.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeregfile_128x64} \
    -orient $macro_orientations -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# SUPPLY CHECK

foreach net {VDD VSS} {
    check_power_grid -net $net
}
source flow/scripts/supply_check.tcl

write_db $::env(BANK_DIR)/2_3_pdn.odb
