source flow/pr_bank/settings.tcl
source flow/scripts/libraries.tcl
read_db $::env(BANK_DIR)/2_1_floorplan.odb

# Rows are cut around the macros by the halo, and every row end gets an end cap.
tapcell -distance $tap_distance \
    -tapcell_master $TAP_CELL_NAME \
    -endcap_master $TAP_CELL_NAME \
    -halo_width_x $macro_halo_x \
    -halo_width_y $macro_halo_y

write_db $::env(BANK_DIR)/2_2_tapcell.odb
