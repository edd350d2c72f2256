source [file join [file dirname [info script]] top_setup.tcl]
read_db $::env(ENGINE_BUILD)/pdn.odb
source $::env(SET_RC_TCL)
read_project_sdc
set_dont_use $::env(ENGINE_DONT_USE)

# The partitions are FIRM from the floorplan, so only the top's own cells move.
# The placer sizes its bins to the average cell, 1024 x 512 over this die, although
# only the spine and the end zones take cells. 256 x 256 bins place the same cells
# in about half the time.
global_placement -timing_driven -density 0.60 -bin_grid_count 256

write_db $::env(ENGINE_BUILD)/place_global.odb
