source [file join [file dirname [info script]] top_stage_setup.tcl]

# HOLD AND CLOCK SLEW AFTER THE DELAY LINES
# Paths from an input port are budgeted from the clock's mean arrival (the port
# budgets follow the tree), and the delay lines move port registers. In the
# round that draws a line, the moved registers time without their new wires,
# so the mean and the budgets it sets differ from the next extraction: run
# 32's second round read scan_in[6] into u_road_merge/purge_full[14]/SI at
# -4.3 ps of hold at FF before its line and above its margin after it, and
# the final extraction gave -4.3 ps again. This stage moves no port register.
# It reads the delay lines' result with its own extraction, gives clock pins
# with too much slew a repeater, and puts delay buffers in front of the pins
# below the margin at FF, capped by their setup slack; only the changed nets
# are routed again, every other cell locked. The route is top_eco_ports.tcl's.
read_db $::env(ENGINE_BUILD)/eco_ports.odb
source [file join [file dirname [info script]] top_net_names.tcl]
set ::clock_tree_built 1
read_project_sdc
add_flow_margins
set block [ord::get_db_block]
set ::parasitics $::env(ENGINE_BUILD)/eco/eco_ports.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::parasitics
}
source [file join [file dirname [info script]] top_eco_procs.tcl]
set tag h
set line_cells {}
set touched {}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# CLOCK PIN SLEW
# Sign-off limits the slew at clock pins to 60 ps at TT. Run 32's first
# sign-off read 64.6 ps there on u_road_merge/report_count[28] and one more
# pin over 60 ps (purge_pair_sum[2], 66.3 ps at SS), each the far end of a
# leaf that runs about 80 um from its driver; TT read 0.95 times SS on them.
# The ECO's round 1 repaired only pins over 70 ps at SS. Here each compact
# group of register clock pins over slew_limit at SS gets an LVT BUFx4
# halfway between the net's driver and the group; the other loads stay, and
# the hold buffers below see the later clock of the moved pins.
# A repeater moves its registers about 35 ps later, which a port register
# (within 5% of the period of the mean) cannot take: those get a delay line
# in top_eco_ports.tcl, and one still over the limit here is left as it is.
set slew_limit 62.0
source [file join [file dirname [info script]] port_cone.tcl]
source [file join [file dirname [info script]] top_port_registers.tcl]
set means {}
set port_pins [port_registers means]
set slow_pins {}
set repeated_registers {}
foreach pin [get_pins -hierarchical -filter "is_register_clock"] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set slew [expr {[get_property $pin slew_max] * 1.0}]
  if {$slew > $slew_limit && [dict exists $port_pins [get_full_name $pin]]} {
    utl::warn FLW 144 [format "%s: %.1f ps of clock slew on a port register, left without a repeater" [get_full_name $pin] $slew]
  } elseif {$slew > $slew_limit} {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    dict lappend slow_pins [[$iterm getNet] getName] [list $x $y $iterm]
    utl::info FLW 121 [format "%s: %.1f ps of clock slew on %s" [get_full_name $pin] $slew [[$iterm getNet] getName]]
  }
}
proc compact_groups {placed} {
  set span [ord::microns_to_dbu 30.0]
  set xs [lmap member $placed {lindex $member 0}]
  set ys [lmap member $placed {lindex $member 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $span} {
    return [list $placed]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $placed]
  set half [expr {[llength $sorted] / 2}]
  return [concat [compact_groups [lrange $sorted 0 [expr {$half - 1}]]] [compact_groups [lrange $sorted $half end]]]
}
set repeated 0
dict for {name placed} $slow_pins {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "clock net $name has no driver"
  }
  lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
  foreach group [compact_groups $placed] {
    set x 0.0
    set y 0.0
    foreach member $group {
      set x [expr {$x + [lindex $member 0] / double([llength $group])}]
      set y [expr {$y + [lindex $member 1] / double([llength $group])}]
    }
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clock_repeater_${tag}_$repeated]
    $repeater setLocation [expr {int(($x + $driver_x) / 2)}] [expr {int(($y + $driver_y) / 2)}]
    $repeater setPlacementStatus PLACED
    set output [odb::dbNet_create $block clock_repeater_net_${tag}_$repeated]
    $output setSigType CLOCK
    [$repeater findITerm Y] connect $output
    [$repeater findITerm A] connect $net
    foreach member $group {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $output
      lappend repeated_registers [$iterm getInst]
    }
    lappend line_cells $repeater
    dict set touched $name 1
    dict set touched [$output getName] 1
    utl::info FLW 122 [format "%s on %s for %d pins, %.0f um from %s" [$repeater getName] $name [llength $group] \
      [ord::dbu_to_microns [expr {int(abs($x - $driver_x) + abs($y - $driver_y))}]] [$driver getName]]
    incr repeated
  }
}
utl::info FLW 123 "[dict size $slow_pins] clock nets with register pins over $slew_limit ps at SS, $repeated repeaters"

# HOLD BUFFERS
# As in top_eco_ports.tcl: endpoints below hold_buffer_margin at FF, with the
# flow's margins, get delay buffers in front of their pin, capped by the pin's
# setup slack (about 18 ps of setup at SS each).
# A register behind a new repeater times here without the wires to and from
# the repeater, and its new pin on the old net times at that net's driver, so
# its clock comes later than timed: in run 32, purge_pair_sum[2]/D read at
# least 13 ps of hold in this session and -0.8 ps in flat timing on the final
# extraction. The data pins of such a register get one delay buffer more
# than their timed slack asks for, where setup allows.
set hold_buffer_margin 3.0
set repeater_margin 10.0
set repairs {}
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_buffer_margin] {
  lappend repairs [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $hold_buffer_margin]
}
foreach inst $repeated_registers {
  foreach pin_name {D SI} {
    if {[$inst findITerm $pin_name] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet -of_objects [sta_cell $inst] -filter "lib_pin_name == $pin_name"]
    if {[llength $pin] != 1} {
      error "no single pin [$inst getName]/$pin_name"
    }
    set path [lindex [find_timing_paths -to $pin -path_delay min -scenes fast -group_path_count 1] 0]
    if {$path eq ""} {
      continue
    }
    set slack [get_property $path slack]
    set name [get_full_name $pin]
    set index [lsearch -index 0 -exact $repairs $name]
    if {$index >= 0} {
      set repairs [lreplace $repairs $index $index [list $name $slack [expr {$hold_buffer_margin + $repeater_margin}]]]
    } else {
      lappend repairs [list $name [expr {min($slack, $hold_buffer_margin)}] [expr {$hold_buffer_margin + $repeater_margin}]]
    }
  }
}

# Only the changed nets are routed again; with nothing changed there is no route.
set added 0
if {[dict size $touched] > 0 || [llength $repairs] > 0} {
  source $::env(FASTROUTE_TCL)
  set_global_routing_layer_adjustment M2 0.55
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4 0.25
  set_global_routing_layer_adjustment M5 0.20
  set_global_routing_layer_adjustment M6 0.20
  set_global_routing_layer_adjustment M7 0.15
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $line_cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  # A net is marked for the open incremental global route by taking one of its
  # pins off and putting it back, which the router's callbacks see.
  proc mark_for_global_route {net} {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} {
      return
    }
    $iterm disconnect
    $iterm connect $net
  }

  global_route -start_incremental
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name after the hold buffers"
    }
    mark_for_global_route $net
  }
  foreach repair $repairs {
    lassign $repair name slack margin
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set setup [expr {[get_property $pin slack_max] * 1.0}]
    set count [expr {min(int(ceil(($margin - $slack) / 10.0)), max(0, int(floor(($setup - 5.0) / 18.0))))}]
    if {$count == 0} {
      utl::warn FLW 125 "$name: no hold buffer, setup slack [format %.1f $setup] ps"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    dict set touched [[$iterm getNet] getName] 1
    lassign [$iterm getAvgXY] found x y
    for {set step 0} {$step < $count} {incr step} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_hold_${tag}_$added -net_name eco_hold_net_${tag}_$added
      dict set touched [[$iterm getNet] getName] 1
      incr added
    }
    utl::info FLW 136 [format "%s: %d hold buffers at %.1f ps of hold and %.1f ps of setup" $name $count $slack $setup]
  }
  if {$added} {
    set_placement_padding -instances [get_cells eco_hold_${tag}_*] -left 2 -right 2
  }
  foreach cell $line_cells {
    set_placement_padding -instances [sta_cell $cell] -left 1 -right 1
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_connect
  global_route -end_incremental -allow_congestion

  # Guides for a net that the incremental global route left without any: one box
  # over its pins, 2 um wider on each side, on M1 to M5 (runs/top_eco_rounds.rst).
  set guided 0
  set tech [[ord::get_db] getTech]
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[llength [$net getGuides]] > 0} {
      continue
    }
    set box ""
    foreach iterm [$net getITerms] {
      set inst_box [[$iterm getInst] getBBox]
      if {$box eq ""} {
        set box [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$inst_box xMin])}] [expr {min($y0, [$inst_box yMin])}] \
          [expr {max($x1, [$inst_box xMax])}] [expr {max($y1, [$inst_box yMax])}]]
      }
    }
    lassign $box x0 y0 x1 y1
    set margin [ord::microns_to_dbu 2.0]
    set rect [odb::Rect]
    $rect init [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
    foreach layer_name {M1 M2 M3 M4 M5} {
      set layer [$tech findLayer $layer_name]
      odb::dbGuide_create $net $layer $layer $rect 0
    }
    incr guided
  }
  utl::info FLW 88 "$guided rerouted nets without guides were given a box over their pins"

  # Ruled nets that keep their wires are routed without their rule, which their
  # wires meet already (runs/incremental_route.rst).
  set ruled {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
      lappend ruled [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }
  for {set attempt 0} {$attempt < 6} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(ENGINE_BUILD)/reports/eco_hold_route_drc.rpt -droute_end_iter 64 -verbose 1} message]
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
    mark_for_global_route $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    global_route -end_incremental
  }
  foreach entry $ruled {
    lassign $entry net rule
    $net setNonDefaultRule $rule
  }
  set violations [drt::detailed_route_num_drvs]
  if {$violations > 0} {
    error "the hold buffers' route ends with $violations violations"
  }
  if {![design_is_routed]} {
    write_db $::env(ENGINE_BUILD)/eco_hold_unrouted.odb
    error "some nets are left unrouted after the hold buffers (database in eco_hold_unrouted.odb)"
  }
  utl::info FLW 141 "$repeated clock repeaters, $added hold buffers, [dict size $touched] nets routed again"
} else {
  utl::info FLW 140 "no clock repeater and no hold buffer: nothing to route"
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(ENGINE_BUILD)/eco_hold.odb
