source [file join [file dirname [info script]] top_setup.tcl]
read_db $::env(ENGINE_BUILD)/repair.odb
set block [ord::get_db_block]

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLIES OF NEW CELLS
global_connect
check_supply_pins

# PARTITION PLACEMENT
# Every pr_bank must be FIRM inside the die, on the manufacturing grid, clear
# of the others, in R0 in the south row and MX in the north row.
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pr_bank"} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  regexp {(\d+)$} $name -> index
  set orient [expr {$index < 4 ? "R0" : "MX"}]
  if {[$inst getPlacementStatus] ne "FIRM" || [$inst getOrient] ne $orient} {
    error "$name is [$inst getPlacementStatus] [$inst getOrient], expected FIRM $orient"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "$name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    error "$name is off the manufacturing grid"
  }
  foreach other $banks {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "$name overlaps [$other getName]"
    }
  }
  lappend banks $inst
}
if {[llength $banks] != 8} {
  error "expected 8 placed partitions, found [llength $banks]"
}

write_db $::env(ENGINE_BUILD)/placed.odb
write_def $::env(ENGINE_BUILD)/placed.def
