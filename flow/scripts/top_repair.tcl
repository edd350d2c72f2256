source [file join [file dirname [info script]] top_setup.tcl]
read_db $::env(ENGINE_BUILD)/scan.odb
source $::env(SET_RC_TCL)
read_project_sdc
set_dont_use $::env(ENGINE_DONT_USE)
check_constrained
set block [ord::get_db_block]

# The resizer puts port buffers at the north pins and repeaters along wires
# over the channels and partitions, where there are no rows. Each such cell is
# moved to the nearest point of the row areas (the spine, the end zones and the
# north half of the centre channel) at once, so that later repairs see its real
# wires.
set row_areas {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set key [list [$box xMin] [$box xMax]]
  if {[dict exists $row_areas $key]} {
    lassign [dict get $row_areas $key] low high
    dict set row_areas $key [list [expr {min($low, [$box yMin])}] [expr {max($high, [$box yMax])}]]
  } else {
    dict set row_areas $key [list [$box yMin] [$box yMax]]
  }
}

proc move_into_rows {{areas ""}} {
  global block row_areas
  if {$areas eq ""} {
    set areas $row_areas
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best_length -1
    dict for {span heights} $areas {
      set area_x [expr {min(max($x, [lindex $span 0]), [lindex $span 1])}]
      set area_y [expr {min(max($y, [lindex $heights 0]), [lindex $heights 1])}]
      set length [expr {abs($area_x - $x) + abs($area_y - $y)}]
      if {$best_length < 0 || $length < $best_length} {
        set best_length $length
        set best [list $area_x $area_y]
      }
    }
    if {$best_length > 0} {
      lassign $best area_x area_y
      $inst setLocation [expr {$area_x - [$box getDX] / 2}] [expr {$area_y - [$box getDY] / 2}]
      incr moved
    }
  }
  puts "cells moved into the row areas: $moved"
  estimate_parasitics -placement
}

# ELECTRICAL REPAIR
# scan_en is held by case analysis in the functional constraints, and the
# resizer leaves a constant net alone. It is released here so that the enable
# of every scan flop is buffered, and the constraints are read again after.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# The timing-driven placer's buffers were sized for its early spread of cells,
# and most sit inside the arbiter's logic cones. Repair starts without them.
# There is no clock tree yet, so removing every buffer is safe here.
remove_buffers

# The channel's rows are for the north ports' buffers and repeaters. The global
# placer ignores blockages, and in a first trial of run 25 the move into rows
# took 156 of its registers (the reset synchronizers and AXI registers among
# them) up the channel to the pins, 100 to 170 um from the spine, and setup
# after the tree fell to -100 ps on u_bank0/rst_n. The placer's cells go to the
# spine and the end zones first, and the port buffers after them.
set wide_areas [dict filter $row_areas script {span heights} {
  expr {[lindex $span 1] - [lindex $span 0] > [ord::microns_to_dbu 10.0]}
}]
move_into_rows $wide_areas
buffer_ports -inputs -outputs
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[regexp {^(input|output)\d+$} $name]} {
      lappend port_buffers $name
    }
  }
}
move_into_rows
repair_design
repair_tie_fanout -separation 5 [get_lib_pins */[join $::env(TIELO_CELL_AND_PORT) /]]
repair_tie_fanout -separation 5 [get_lib_pins */[join $::env(TIEHI_CELL_AND_PORT) /]]
move_into_rows
read_project_sdc

# SETUP AT THE SLOW CORNER
# Buffer removal would also take out the port buffers, so they are held for it.
# A second pass mends most of what the first leaves on the fanout trees it builds.
set_dont_touch [get_cells $port_buffers]
repair_timing -setup -repair_tns 100
repair_timing -setup -repair_tns 100 -skip_pin_swap
unset_dont_touch [get_cells $port_buffers]
move_into_rows

# Legalization lengthens a few wires, so the last electrical pass keeps a margin.
repair_design -slew_margin 5 -cap_margin 5
move_into_rows
report_worst_slack -max
report_tns

write_db $::env(ENGINE_BUILD)/repair.odb
