source [file join [file dirname [info script]] top_stage_setup.tcl]
read_db $::env(ENGINE_BUILD)/route.odb
source [file join [file dirname [info script]] top_net_names.tcl]
set ::clock_tree_built 1
read_project_sdc
add_flow_margins
set block [ord::get_db_block]

# ROUTED TIMING ECO
# The last setup and hold misses are mended on the routed database by changing
# the threshold voltage of cells on the failing paths. The RVT, LVT and SLVT
# versions of an ASAP7 cell differ only in their implant layers: outline, pins
# and obstructions are the same, so no wire is touched and no cell moves.
# The parasitics come from a session of their own (top_extract.tcl).
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ENGINE_BUILD)/eco/route.spef
}
check_constrained
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

source [file join [file dirname [info script]] top_eco_procs.tcl]

set swaps {}
set setup_margin 0.0
set hold_margin 5.0

# SETUP
# Failing endpoints at SS get the cells of their worst paths one step faster
# (RVT to LVT to SLVT), where every hold path through the cell keeps its margin
# at FF.
proc setup_rounds {} {
  global setup_margin hold_margin
  for {set round 0} {$round < 4} {incr round} {
    lassign [swap_round max slow $setup_margin {R L SL} min fast $hold_margin setup] failing changed
    utl::info FLW 80 "setup round $round: $failing failing endpoints, $changed cells made faster"
    if {$changed == 0} {
      break
    }
  }
}
setup_rounds

# CLOCK GATES
# A clock gate whose enable fails setup at SS moves one step faster too. Its
# enable's setup time falls, and its gated registers take their clock a few
# ps earlier, which can cost hold on their paths. That is judged over the
# whole design at FF: the swap is undone if the worst hold slack falls below
# both its value before and the margin.
set gates {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 -slack_max $setup_margin] {
  set pin [get_property $path endpoint]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {$inst ne "NULL" && [string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach inst [concat [lsort -unique $gates] [lsort -unique $gates]] {
  lassign [flavour_of $inst] base flavour
  set index [lsearch -exact {R L SL} $flavour]
  if {$index < 0 || $index == 2} {
    continue
  }
  set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
  swap_to $inst [lindex {R L SL} [expr {$index + 1}]]
  refresh_parasitics
  set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
  if {$hold_after < $hold_before && $hold_after < $hold_margin} {
    swap_to $inst $flavour
    refresh_parasitics
    utl::info FLW 83 "[$inst getName] kept at $flavour: hold would fall from [format %.1f $hold_before] to [format %.1f $hold_after] ps"
  } else {
    lappend swaps [list [$inst getName] $flavour [lindex [flavour_of $inst] 1] gate]
    utl::info FLW 84 "[$inst getName] moved from $flavour to [lindex [flavour_of $inst] 1]"
  }
}

setup_rounds

# HOLD
# Endpoints below the hold margin at FF get the cells of their worst paths one
# step slower, where every setup path through the cell keeps 5 ps at SS.
# Hold is mended at both corners: run 25 ended with four scan inputs at -3.3 ps
# at SS, which the rounds at FF alone did not see.
foreach corner {fast slow} {
  for {set round 0} {$round < 4} {incr round} {
    lassign [swap_round min $corner $hold_margin {SL L R} max slow 5.0 hold] failing changed
    utl::info FLW 81 "hold round $round at $corner: $failing endpoints below $hold_margin ps, $changed cells made slower"
    if {$changed == 0} {
      break
    }
  }
}

# HOLD BUFFERS
# What the swaps leave below zero at FF is mostly clock skew between
# neighbouring leaves, which no flavour covers. Each such endpoint gets delay
# buffers in front of its pin, about 10 ps each at FF. Every other cell is
# locked while they are legalized, and only the nets on the changed pins lose
# their wires and are routed again. The step runs only with
# ENGINE_ECO_HOLD_BUFFERS=1: its detailed route passes over the whole top,
# which takes close to an hour, and it has not been seen to finish.
set failing [find_timing_paths -path_delay min -scenes fast -group_path_count 200 -endpoint_path_count 1 -slack_max 0]
set added 0
if {[llength $failing] && [info exists ::env(ENGINE_ECO_HOLD_BUFFERS)] && $::env(ENGINE_ECO_HOLD_BUFFERS)} {
  set repairs {}
  foreach path $failing {
    lappend repairs [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  set touched {}
  foreach repair $repairs {
    lassign $repair name slack
    set count [expr {int(ceil(($hold_margin - $slack) / 10.0))}]
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set iterm [sta::sta_to_db_pin $pin]
    dict set touched [[$iterm getNet] getName] 1
    lassign [$iterm getAvgXY] found x y
    for {set step 0} {$step < $count} {incr step} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_hold_$added -net_name eco_hold_net_$added
      # The new net's name gets a number appended, so it is read back from the pin.
      dict set touched [[$iterm getNet] getName] 1
      incr added
    }
  }
  # Free sites beside each new buffer keep its neighbours' pins reachable.
  set_placement_padding -instances [get_cells eco_hold_*] -left 2 -right 2
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name after the hold buffers"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_connect
  global_route -end_incremental

  # The router can stop with DRT-1231 on a pin next to a new buffer, on a net
  # that was not touched. That net loses its wires too, and the route starts
  # again.
  for {set attempt 0} {$attempt < 6} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(ENGINE_BUILD)/reports/eco_route_drc.rpt -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin_name]} {
      error $message
    }
    set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
    utl::info FLW 86 "[$net getName] loses its wires after DRT-1231 on $pin_name"
    global_route -start_incremental
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    global_route -end_incremental
  }
  if {![design_is_routed]} {
    error "some nets are left unrouted after the hold buffers"
  }
  utl::info FLW 85 "[llength $repairs] hold endpoints, $added delay buffers, [dict size $touched] nets routed again"
}

file mkdir $::env(ENGINE_BUILD)/reports
set file [open $::env(ENGINE_BUILD)/reports/eco_swaps.txt w]
foreach swap $swaps {
  puts $file [join $swap " "]
}
close $file
utl::info FLW 82 "[llength $swaps] threshold-voltage swaps"

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5
}

write_db $::env(ENGINE_BUILD)/eco.odb
