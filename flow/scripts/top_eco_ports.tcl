source [file join [file dirname [info script]] top_stage_setup.tcl]

# PORT CLOCK DELAY LINES ON THE ROUTED TOP
# Run 31's sign-off held 4 of the 64 clk port registers more than 44.4 ps
# (5% of the period) after the mean at SS and TT, all of them hit input
# registers of u_hit_filter in the west end zone: input_layer[0] (+53.8 ps, at
# the end of 127 um of wire from wire16577, with 96 ps of clock slew at TT)
# and input_superstrip[2], [4] and [14] (about +49.5 ps, behind
# port_clock_r2_0 at the far end of net16577). The two ECO rounds of
# top_eco.tcl fed such groups from the tree net with a pin nearest them, and
# there is none early enough there: every tree net near them is itself late,
# or so far away that its new branch comes out later than timed
# (runs/top_eco_rounds.rst). The early nets that do pass there are the
# partitions' clock trunk, 300 to 370 ps ahead of the registers' mean.
#
# This stage starts from the ECO's result and hangs each late group on a
# delay line of its own: a chain of LVT BUFx4 that starts at a pin of a routed
# clk net near the group and whose length brings the group to line_target ps
# after the mean. The chain's cells are timed by the timer; the wire from the
# source net's driver to the chosen pin is measured on the extraction, and the
# new branch and leaf are counted at branch_delay and leaf_delay ps for each
# micron. Only the new cells and the nets whose pins change are placed and
# routed; every other cell stays locked where it is.
#
# ROUNDS
# The first round times its new nets without wires, so a second round repeats
# every step on the first round's own extraction: lines for registers still
# too far from the mean, swaps, and hold buffers. Cells of round N carry pN.
set round [expr {[info exists ::env(ENGINE_PORTS_ROUND)] ? $::env(ENGINE_PORTS_ROUND) : 1}]
if {$round == 1} {
  set start_db eco.odb
  set ::parasitics $::env(ENGINE_BUILD)/eco/eco.spef
  set result_db eco_ports_1.odb
} elseif {$round == 2} {
  set start_db eco_ports_1.odb
  set ::parasitics $::env(ENGINE_BUILD)/eco/eco_ports_1.spef
  set result_db eco_ports.odb
} else {
  error "ENGINE_PORTS_ROUND is 1 or 2, not $round"
}
set tag p$round
read_db $::env(ENGINE_BUILD)/$start_db
source [file join [file dirname [info script]] top_net_names.tcl]
set ::clock_tree_built 1
read_project_sdc
add_flow_margins
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::parasitics
}
source [file join [file dirname [info script]] top_eco_procs.tcl]
source [file join [file dirname [info script]] port_cone.tcl]
set swaps {}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set line_limit 36.0
# A port register whose clock pin is over slew_limit at SS (sign-off allows
# 60 ps at TT, which reads about 0.95 times SS) gets a line as well, whatever
# its offset: a slew repeater in top_eco_hold.tcl would move it about 35 ps
# later, while a line ends at the register and sets its offset.
set slew_limit 62.0
set line_target 12.0
set line_accept 30.0
set search_radius [ord::microns_to_dbu 60.0]
set wire_limit 8.0
set group_span [ord::microns_to_dbu 30.0]
set branch_delay 0.25
set leaf_delay 0.3
set stage_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

source [file join [file dirname [info script]] top_port_registers.tcl]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Routed nets of clk's buffer tree, partitions' trunk included, that reach no
# partition pin themselves: nets a buffer drives, found from the clock port
# through buffers only, so that no gated net counts.
proc tree_nets {} {
  set block [ord::get_db_block]
  set root [[$block findBTerm clk] getNet]
  set nets {}
  set queue [list $root]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set blocks 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set blocks 1
      } elseif {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
    set driver [net_driver $net]
    if {!$blocks && $driver ne "" && [string match BUF* [[$driver getMaster] getName]] && \
          ([$net getWire] ne "NULL" || [string match port_line_net_* [$net getName]])} {
      lappend nets $net
    }
  }
  return $nets
}

proc compact_groups {placed} {
  global group_span
  set xs [lmap member $placed {lindex $member 0}]
  set ys [lmap member $placed {lindex $member 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $placed] <= 8 && max($width, $height) <= $group_span} {
    return [list $placed]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $placed]
  set half [expr {[llength $sorted] / 2}]
  return [concat [compact_groups [lrange $sorted 0 [expr {$half - 1}]]] [compact_groups [lrange $sorted $half end]]]
}

# Arrival at a pin in ps, at both corners, or empty.
proc pin_arrival {pin clock} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found $clock slow] || ![dict exists $found $clock fast]} {
    return {}
  }
  return [list [expr {[dict get $found $clock slow] * 1e12}] [expr {[dict get $found $clock fast] * 1e12}]]
}

set means {}
set registers [port_registers means]
file mkdir $::env(ENGINE_BUILD)/reports
set report [open $::env(ENGINE_BUILD)/reports/eco_port_lines_$round.txt w]
set late {}
set slewed {}
dict for {name entry} $registers {
  lassign $entry clock corners pin
  set offsets [pin_offsets $pin $clock $means]
  set slew [expr {[get_property $pin slew_max] * 1.0}]
  puts $report [format "before %-60s %-8s SS %7.1f FF %7.1f slew %5.1f" $name $clock [dict get $offsets slow] [dict get $offsets fast] $slew]
  if {$clock eq "clk" && $slew > $slew_limit} {
    utl::info FLW 142 [format "%s: %.1f ps of clock slew at SS, %.1f ps from the mean" $name $slew [dict get $offsets slow]]
    dict set slewed $name 1
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    dict lappend late $clock [list $x $y $pin]
  } elseif {max(abs([dict get $offsets slow]), abs([dict get $offsets fast])) > $line_limit} {
    if {$clock ne "clk"} {
      utl::warn FLW 139 "$name is on $clock; delay lines are drawn from clk's tree only"
      continue
    }
    if {[dict get $offsets slow] < 0} {
      utl::warn FLW 130 "$name is early ([format %.1f [dict get $offsets slow]] ps at SS); delay lines serve late registers only"
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    dict lappend late $clock [list $x $y $pin]
  }
}
utl::info FLW 131 "[dict size $registers] port registers; [llength [concat {*}[dict values $late]]] more than $line_limit ps from their clock's mean or over $slew_limit ps of clock slew"

# The candidate source pins: every pin of a routed tree net within the search
# radius of the group, with its measured arrival at both corners and the arrival
# of the net's driver. The timer times a new pin on a routed net at its
# driver, so the wire from the driver to the chosen pin is added by hand.
# Pins more than wire_limit ps of wire from their driver are no source: in
# the first trial, lines from such pins (on clknet_3_3_0_clk_regs, 30 ps from
# its driver, and on net16577, 110 um long) came out 15 to 42 ps later than
# timed, where lines from the partitions' trunk came out as timed. A line's
# own nets count as sources in the session that draws them, since their
# cells abut and the timer times them without wire.
proc source_pins {x y clock} {
  global search_radius wire_limit
  set pins {}
  foreach net [tree_nets] {
    set driver [net_driver $net]
    set driver_arrival [pin_arrival [get_pins [$driver getName]/Y] $clock]
    if {[llength $driver_arrival] == 0} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      set distance [expr {int(abs($pin_x - $x) + abs($pin_y - $y))}]
      if {!$found || $distance > $search_radius} {
        continue
      }
      set arrival [pin_arrival $pin $clock]
      if {[llength $arrival] == 0 || [lindex $arrival 0] - [lindex $driver_arrival 0] > $wire_limit} {
        continue
      }
      lappend pins [list $net $pin_x $pin_y [ord::dbu_to_microns $distance] $arrival $driver_arrival]
    }
  }
  return $pins
}

# Builds a chain of count buffers from net to the group's pins: the first at
# (first_x, first_y), the last at the group's centre. Returns the cells.
proc build_line {net count first_x first_y x y members line} {
  global block stage_master
  set cells {}
  set input $net
  for {set step 0} {$step < $count} {incr step} {
    set cell [odb::dbInst_create $block $stage_master port_line_${::tag}_${line}_$step]
    if {$step == $count - 1 && $count > 1} {
      $cell setLocation [expr {int($x)}] [expr {int($y)}]
    } else {
      $cell setLocation [expr {int($first_x)}] [expr {int($first_y)}]
    }
    $cell setPlacementStatus PLACED
    set output [odb::dbNet_create $block port_line_net_${::tag}_${line}_$step]
    $output setSigType CLOCK
    [$cell findITerm A] connect $input
    [$cell findITerm Y] connect $output
    lappend cells $cell
    set input $output
  }
  foreach member $members {
    set iterm [sta::sta_to_db_pin [lindex $member 2]]
    $iterm disconnect
    $iterm connect $input
  }
  return $cells
}

# Takes a chain out again and puts the members back on their old nets.
proc remove_line {cells members old_nets} {
  foreach member $members old $old_nets {
    set iterm [sta::sta_to_db_pin [lindex $member 2]]
    $iterm disconnect
    $iterm connect $old
  }
  foreach cell [lreverse $cells] {
    set output [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
  }
}

# The members' worst offsets at SS and FF with the hand-counted wire.
proc line_offsets {members clock correction} {
  global means
  sta::worst_slack_cmd max
  set worst_slow 0.0
  set worst_fast 0.0
  foreach member $members {
    set offsets [pin_offsets [lindex $member 2] $clock $means]
    set slow [expr {[dict get $offsets slow] + [lindex $correction 0]}]
    set fast [expr {[dict get $offsets fast] + [lindex $correction 1]}]
    set worst_slow [expr {abs($slow) > abs($worst_slow) ? $slow : $worst_slow}]
    set worst_fast [expr {abs($fast) > abs($worst_fast) ? $fast : $worst_fast}]
  }
  return [list $worst_slow $worst_fast]
}

set line_cells {}
set touched {}
set index 0
dict for {clock placed} $late {
  foreach group [compact_groups $placed] {
    set x 0.0
    set y 0.0
    foreach member $group {
      set x [expr {$x + [lindex $member 0] / double([llength $group])}]
      set y [expr {$y + [lindex $member 1] / double([llength $group])}]
    }
    set xs [lmap member $group {lindex $member 0}]
    set ys [lmap member $group {lindex $member 1}]
    set leaf_length [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set old_nets [lmap member $group {[sta::sta_to_db_pin [lindex $member 2]] getNet}]
    set before [line_offsets $group $clock {0 0}]
    set mean_slow [expr {[dict get $means $clock slow] * 1e12}]
    # Each source pin is scored by the chain it needs (24 ps a stage at SS
    # as a first guess), with a point for each stage and one for each 10 um,
    # and tried in that order until a chain brings the group within
    # line_accept of the mean at both corners.
    set scored {}
    foreach candidate [source_pins $x $y $clock] {
      lassign $candidate net pin_x pin_y distance arrival driver_arrival
      set branch [expr {$distance > 15.0 ? $branch_delay * $distance : 0.0}]
      set need [expr {$mean_slow + $line_target - [lindex $arrival 0] - $branch - $leaf_delay * $leaf_length}]
      set least [expr {$distance > 15.0 ? 2 : 1}]
      set count [expr {max($least, int(round($need / 24.0)))}]
      if {$need < 24.0 * $least - 12.0 || $count > 20} {
        continue
      }
      lappend scored [list [expr {$count + $distance / 10.0}] $candidate $count $branch $least]
    }
    set names [lmap member $group {get_full_name [lindex $member 2]}]
    set best ""
    set tries 0
    foreach entry [lsort -real -index 0 $scored] {
      if {$tries == 4} {
        break
      }
      incr tries
      lassign $entry score candidate count branch least
      lassign $candidate net pin_x pin_y distance arrival driver_arrival
      # The timer puts the chain's input at the driver's arrival: the measured
      # wire to the pin, the branch and the leaf are added by hand.
      set correction [list [expr {[lindex $arrival 0] - [lindex $driver_arrival 0] + $branch + $leaf_delay * $leaf_length}] \
                           [expr {[lindex $arrival 1] - [lindex $driver_arrival 1] + 0.8 * ($branch + $leaf_delay * $leaf_length)}]]
      # Two lengths give the stage delay at SS, which sets the length.
      set cells [build_line $net $count $pin_x $pin_y $x $y $group $index]
      set first [line_offsets $group $clock $correction]
      remove_line $cells $group $old_nets
      set cells [build_line $net [expr {$count + 1}] $pin_x $pin_y $x $y $group $index]
      set second [line_offsets $group $clock $correction]
      remove_line $cells $group $old_nets
      set stage [expr {max(5.0, [lindex $second 0] - [lindex $first 0])}]
      set count [expr {max($least, $count + int(round(($line_target - [lindex $first 0]) / $stage)))}]
      set cells [build_line $net $count $pin_x $pin_y $x $y $group $index]
      set result [line_offsets $group $clock $correction]
      set worst [expr {max(abs([lindex $result 0]), abs([lindex $result 1]))}]
      utl::info FLW 138 [format "%s: %d stages of %.1f ps from %s, %.0f um away: %.1f/%.1f ps at SS/FF" \
        [join $names {, }] $count $stage [$net getName] $distance {*}$result]
      if {$best eq "" || $worst < [lindex $best 0]} {
        set best [list $worst $candidate $count $correction]
      }
      remove_line $cells $group $old_nets
      if {$worst <= $line_accept} {
        break
      }
    }
    if {$best eq ""} {
      utl::warn FLW 132 "no source pin within reach for [join $names {, }]"
      continue
    }
    lassign $best worst candidate count correction
    lassign $candidate net pin_x pin_y distance arrival driver_arrival
    set for_slew 0
    foreach name $names {
      if {[dict exists $slewed $name]} {
        set for_slew 1
      }
    }
    # A group with a pin over the slew limit takes its best line if that ends
    # within line_limit of the mean; any other group only if the line gains.
    if {$for_slew && $worst > $line_limit} {
      utl::warn FLW 143 [format "%s keep their clock slew: at best %.1f ps from the mean with a line" [join $names {, }] $worst]
      continue
    }
    if {!$for_slew && $worst >= max(abs([lindex $before 0]), abs([lindex $before 1])) - 3.0} {
      utl::info FLW 133 [format "%s stay: %.1f/%.1f ps at SS/FF, at best %.1f ps with a line" [join $names {, }] \
        {*}$before $worst]
      continue
    }
    set cells [build_line $net $count $pin_x $pin_y $x $y $group $index]
    set result [line_offsets $group $clock $correction]
    lappend line_cells {*}$cells
    foreach net_touched [concat [list $net] $old_nets [lmap cell $cells {[$cell findITerm Y] getNet}]] {
      dict set touched [$net_touched getName] 1
    }
    utl::info FLW 134 [format "line %d: %s on %d stages from %s at (%.1f, %.1f), %.0f um away; %.1f/%.1f ps to %.1f/%.1f ps at SS/FF" \
      $index [join $names {, }] $count [$net getName] [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y] $distance \
      {*}$before {*}$result]
    puts $report [format "line %d %s stages %d source %s correction %.1f/%.1f offsets %.1f/%.1f" $index [join $names " "] $count [$net getName] {*}$correction {*}$result]
    incr index
  }
}

# Clock buffers left without loads go, up the tree: the router stops on an
# output pin that no guide reaches (DRT-0222 on run 31's second round).
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      set above [[$inst findITerm A] getNet]
      utl::info FLW 124 "[$inst getName] drives no clock pin and is removed"
      dict unset touched [$output getName]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      if {$above ne "NULL"} {
        dict set touched [$above getName] 1
      }
      incr removed
    }
  }
}

# The port budgets count from the clocks' mean arrivals: the constraints are
# read again on the new arrivals.
read_project_sdc
add_flow_margins
set means {}
set registers [port_registers means]
dict for {name entry} $registers {
  lassign $entry clock corners pin
  set offsets [pin_offsets $pin $clock $means]
  puts $report [format "after %-60s %-8s SS %7.1f FF %7.1f" $name $clock [dict get $offsets slow] [dict get $offsets fast]]
}
close $report
utl::info FLW 135 "$index delay lines, [llength $line_cells] buffers, as timed before their route (new wires uncounted)"

# SETUP AND HOLD SWAPS
# As in top_eco.tcl: cells of failing setup paths one step faster where hold
# at FF keeps its margin, then cells of hold paths below the margin one step
# slower where setup at SS keeps 5 ps.
set setup_margin 0.0
set hold_margin 5.0
for {set pass 0} {$pass < 4} {incr pass} {
  lassign [swap_round max slow $setup_margin {R L SL} min fast $hold_margin setup] failing changed
  utl::info FLW 80 "setup pass $pass: $failing failing endpoints, $changed cells made faster"
  if {$changed == 0} {
    break
  }
}
foreach corner {fast slow} {
  for {set pass 0} {$pass < 4} {incr pass} {
    lassign [swap_round min $corner $hold_margin {SL L R} max slow 5.0 hold] failing changed
    utl::info FLW 81 "hold pass $pass at $corner: $failing endpoints below $hold_margin ps, $changed cells made slower"
    if {$changed == 0} {
      break
    }
  }
}

# HOLD BUFFERS
# Run 31's sign-off read -0.6 ps of hold at FF on a path that the ECO had timed
# at +0.3 ps with the flow's margins: the ECO's extraction and sign-off's
# differ by about a picosecond there. Endpoints below hold_buffer_margin at FF
# get delay buffers in front of their pin, capped by the pin's setup slack
# (about 18 ps of setup at SS each).
set hold_buffer_margin 3.0
set repairs {}
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_buffer_margin] {
  lappend repairs [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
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
      error "no net $name after the delay lines"
    }
    mark_for_global_route $net
  }
  foreach repair $repairs {
    lassign $repair name slack
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set setup [expr {[get_property $pin slack_max] * 1.0}]
    set count [expr {min(int(ceil(($hold_buffer_margin - $slack) / 10.0)), max(0, int(floor(($setup - 5.0) / 18.0))))}]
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
    set failed [catch {detailed_route -output_drc $::env(ENGINE_BUILD)/reports/eco_ports_route_drc_$round.rpt -droute_end_iter 64 -verbose 1} message]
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
    error "the delay lines' route ends with $violations violations"
  }
  if {![design_is_routed]} {
    write_db $::env(ENGINE_BUILD)/eco_ports_unrouted_$round.odb
    error "some nets are left unrouted after the delay lines (database in eco_ports_unrouted_$round.odb)"
  }
  utl::info FLW 137 "[llength $line_cells] delay-line buffers, $added hold buffers, [dict size $touched] nets routed again"
} else {
  utl::info FLW 140 "no delay line and no hold buffer: nothing to route"
}

set file [open $::env(ENGINE_BUILD)/reports/eco_swaps.txt a]
foreach swap $swaps {
  puts $file [join $swap " "]
}
close $file
utl::info FLW 82 "[llength $swaps] threshold-voltage swaps"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(ENGINE_BUILD)/$result_db
