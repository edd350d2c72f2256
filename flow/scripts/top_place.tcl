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

# CHANNEL MOUTH
# The last violations of run 18's detailed route all stood in one 5 x 3.4 um spot at the
# mouth of the centre channel (x 411 to 416 um, y 210 to 214 um), where the wires of every
# north-edge port enter the spine, among the cells of the AXI slave and the close logic. A
# soft blockage keeps the global placer's cells out of the spine's north half for 10 um on
# each side of the channel; legalization may still use it.
set block [ord::get_db_block]
set west_box [[$block findInst u_bank1] getBBox]
set east_box [[$block findInst u_bank2] getBBox]
set north_box [[$block findInst u_bank5] getBBox]
set mouth_margin [ord::microns_to_dbu 10.0]
set spine_middle [expr {([$west_box yMax] + [$north_box yMin]) / 2}]
set mouth [odb::dbBlockage_create $block [expr {[$west_box xMax] - $mouth_margin}] $spine_middle \
  [expr {[$east_box xMin] + $mouth_margin}] [$north_box yMin]]
$mouth setSoft
puts "channel mouth blockage: x [ord::dbu_to_microns [expr {[$west_box xMax] - $mouth_margin}]] to [ord::dbu_to_microns [expr {[$east_box xMin] + $mouth_margin}]] um, y [ord::dbu_to_microns $spine_middle] to [ord::dbu_to_microns [$north_box yMin]] um"

global_placement -timing_driven -density 0.45 -bin_grid_count 256

write_db $::env(ENGINE_BUILD)/place_global.odb
