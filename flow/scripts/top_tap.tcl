source [file join [file dirname [info script]] top_setup.tcl]
read_db $::env(ENGINE_BUILD)/floorplan.odb

# Taps every 25 um keep every cell within the kit's 30 um of a well tie.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 1.0 \
  -halo_width_y 1.0

write_db $::env(ENGINE_BUILD)/tap.odb
