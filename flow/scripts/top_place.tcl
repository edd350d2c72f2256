source [file join [file dirname [info script]] top_setup.tcl]
read_db $::env(ENGINE_BUILD)/pdn.odb
source $::env(SET_RC_TCL)
read_project_sdc
set_dont_use $::env(ENGINE_DONT_USE)

# The partitions are FIRM from the floorplan, so only the top's own cells move.
# The placer sizes its bins to the average cell, 1024 x 512 over this die, although
# only the spine and the end zones take cells. 256 x 256 bins place the same cells
# in about half the time.
# The top's own cells fill about 4% of the row area, and at a target density of 0.60 they
# stood in dense clusters that long spine nets cross: the first detailed route of run 16 had
# 9,213 violations after its first iteration, most of them on M2 and M3. A target of 0.45
# spreads the clusters.
global_placement -timing_driven -density 0.45 -bin_grid_count 256

write_db $::env(ENGINE_BUILD)/place_global.odb
