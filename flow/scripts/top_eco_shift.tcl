source [file join [file dirname [info script]] top_stage_setup.tcl]
read_db $::env(ENGINE_BUILD)/eco.odb
set ::clock_tree_built 1
read_project_sdc
add_flow_margins

# SHIFT-MODE HOLD SWAPS UNDER THE FUNCTIONAL CONSTRAINTS
# Each cell that top_shift_probe.tcl listed on a shift-mode hold path moves one
# threshold step slower (SLVT to LVT to RVT), and goes back if a functional
# setup path through it falls below 5 ps at SS. A slower cell only adds to
# functional hold.
set ::parasitics $::env(ENGINE_BUILD)/eco/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::parasitics
}
source [file join [file dirname [info script]] top_eco_procs.tcl]
set block [ord::get_db_block]
set swaps {}
set names {}
set file [open $::env(ENGINE_BUILD)/eco/shift_hold_cells.txt]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 4} {
    error "unreadable line in shift_hold_cells.txt: $line"
  }
  dict set names [lindex $line 0] 1
}
close $file
set kept 0
foreach name [dict keys $names] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  lassign [flavour_of $inst] base flavour
  set order {SL L R}
  set index [lsearch -exact $order $flavour]
  if {$index < 0 || $index == 2} {
    continue
  }
  swap_to $inst [lindex $order [expr {$index + 1}]]
  refresh_parasitics
  set setup [slack_through $inst max slow]
  if {$setup < 5.0} {
    swap_to $inst $flavour
    refresh_parasitics
    utl::info FLW 108 "$name kept at $flavour: functional setup would fall to [format %.1f $setup] ps"
  } else {
    lappend swaps [list $name $flavour [lindex [flavour_of $inst] 1] shift_hold]
    incr kept
  }
}
set file [open $::env(ENGINE_BUILD)/reports/eco_swaps.txt a]
foreach swap $swaps {
  puts $file [join $swap " "]
}
close $file
utl::info FLW 109 "[dict size $names] cells listed, $kept made slower for shift-mode hold"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(ENGINE_BUILD)/eco.odb
