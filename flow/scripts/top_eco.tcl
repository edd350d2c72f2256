source [file join [file dirname [info script]] top_stage_setup.tcl]

# ROUNDS
# The first round starts from the routed database. Its new clock nets and
# branches time without wires, so a second round repeats every step on the
# first round's own extraction. Cells and nets of the second round carry r2_.
set round [expr {[info exists ::env(ENGINE_ECO_ROUND)] ? $::env(ENGINE_ECO_ROUND) : 1}]
if {$round == 1} {
  set start_db route.odb
  set ::parasitics $::env(ENGINE_BUILD)/eco/route.spef
  set result_db eco_1.odb
  set tag ""
  set report_suffix ""
} elseif {$round == 2} {
  set start_db eco_1.odb
  set ::parasitics $::env(ENGINE_BUILD)/eco/eco_1.spef
  set result_db eco.odb
  set tag r2_
  set report_suffix _2
} else {
  error "ENGINE_ECO_ROUND is 1 or 2, not $round"
}
read_db $::env(ENGINE_BUILD)/$start_db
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
  read_spef -corner $corner $::parasitics
}
check_constrained
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

source [file join [file dirname [info script]] top_eco_procs.tcl]

set swaps {}
set setup_margin 0.0
set hold_margin 5.0

# AXI CLOCK BALANCE
# The tree stage balances axi_aclk on the mean arrival of all its registers
# against all their clk neighbours. On run 28's routed top the crossing
# registers themselves were apart: u_cfg_master/response_data[3] clocked at
# 520.6 ps and u_axi_slave/s_axi_rdata[3] at 688.9 ps (SS, early and late
# arrivals), so that the read data missed hold by 35.0 ps at SS and 11.3 ps at
# FF, and u_axi_slave/request_valid into the window clock gates missed setup
# by 27.1 ps, while clk into axi_aclk had +52.2 ps of setup. The balance chain
# at the root of axi_aclk (axi_aclk_balance_delay_N, BUFx4) is moved one
# threshold step at a time, faster from its first buffer or slower from its
# last, as long as the worst crossing check improves: setup both ways at SS
# above the setup margin and hold both ways at SS and FF above the hold
# margin, with the flow's margins. A swap keeps every wire and cell place.
proc crossing_worst {from to side corner} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
    -scenes $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no $side path from $from to $to at $corner"
  }
  return [worst_slack_of $paths]
}

proc crossing_score {} {
  global setup_margin hold_margin
  set score 1e9
  foreach {from to} {clk axi_aclk axi_aclk clk} {
    set score [expr {min($score, [crossing_worst $from $to max slow] - $setup_margin)}]
    foreach corner {slow fast} {
      set score [expr {min($score, [crossing_worst $from $to min $corner] - $hold_margin)}]
    }
  }
  return $score
}

set balance {}
foreach inst [$block getInsts] {
  if {[regexp {^axi_aclk_balance_delay_(\d+)$} [$inst getName] -> index]} {
    lappend balance [list $index $inst]
  }
}
if {[llength $balance] == 0} {
  error "no axi_aclk balance buffers (axi_aclk_balance_delay_N) in the routed top"
}
set balance [lmap entry [lsort -integer -index 0 $balance] {lindex $entry 1}]

# The next buffer to move: faster from the chain's start, slower from its end.
proc balance_move {direction} {
  global balance
  set order {R L SL}
  set chain [expr {$direction eq "faster" ? $balance : [lreverse $balance]}]
  foreach inst $chain {
    lassign [flavour_of $inst] base flavour
    set index [lsearch -exact $order $flavour]
    set next [expr {$direction eq "faster" ? $index + 1 : $index - 1}]
    if {$index >= 0 && $next >= 0 && $next < [llength $order]} {
      return [list $inst $flavour [lindex $order $next]]
    }
  }
  return {}
}

set score [crossing_score]
utl::info FLW 111 "axi_aclk crossings: worst check [format %.1f $score] ps from its margin before the balance"
foreach direction {faster slower} {
  set steps 0
  while {1} {
    set move [balance_move $direction]
    if {[llength $move] == 0} {
      break
    }
    lassign $move inst flavour next
    swap_to $inst $next
    refresh_parasitics
    set new_score [crossing_score]
    if {$new_score <= $score + 0.5} {
      swap_to $inst $flavour
      refresh_parasitics
      break
    }
    lappend swaps [list [$inst getName] $flavour $next axi_clock]
    set score $new_score
    incr steps
  }
  utl::info FLW 112 "axi_aclk balance: $steps buffers moved $direction, worst crossing check [format %.1f $score] ps from its margin"
}
# The port budgets count from the clocks' mean arrivals (at_mean_arrival), so
# the constraints are read again on the balanced clock.
read_project_sdc
add_flow_margins

# PORT REGISTERS
# Sign-off holds every register on a port path within 5% of the period of its
# clock's mean arrival, at every corner. In run 28 the hit input registers of
# u_hit_filter hung on one slow, overloaded leaf, 60 to 110 ps after the mean
# of clk at SS, and their clock pins saw 106 ps of slew at typical. Registers
# further than port_limit from the mean at SS are moved, a leaf at a time and
# at most 16 to a buffer, to a new LVT BUFx4 fed from the tree net that brings
# them nearest the mean: an upper net for late registers, their own leaf for
# early ones, which then take one buffer's delay more. A group stays where it
# is if no net brings it nearer. The mean comes from the constraints' own
# measure (at_mean_arrival). New nets time without wires until the route below.
set port_limit 30.0
set port_cells {}
set port_nets {}
# Port registers are found two ways, and both count: by the timing paths from
# the inputs and to the outputs, and structurally through any depth of logic
# from each functional port (port_cone.tcl), as the partition's tree finds them.
# On run 29 the path search alone found 14 of them, where sign-off counted 64:
# it missed the hit input registers of u_hit_filter. The registers are keyed
# by their clock pins' database terminals, so that names with escaped bus
# indices match whichever way they were found.
source [file join [file dirname [info script]] port_cone.tcl]
proc port_registers {means_name} {
  upvar $means_name means
  set latencies {}
  foreach clock {clk axi_aclk} {
    lassign [::clock_arrival::measure $clock] name pins clock_means
    dict set means $clock $clock_means
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL"} {
        dict set latencies $iterm [list $clock $corners $pin]
      }
    }
  }
  set found {}
  foreach {option ports point} [list -from [all_inputs -no_clocks] endpoint -to [all_outputs] startpoint] {
    foreach path [find_timing_paths $option $ports -path_delay max -scenes slow -group_path_count 100000 \
                    -endpoint_path_count 100 -unique_paths_to_endpoint] {
      foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects [get_property $path $point]]] {
        set iterm [sta::sta_to_db_pin $clock_pin]
        if {[dict exists $latencies $iterm]} {
          lassign [dict get $latencies $iterm] clock corners pin
          dict set found [sta::get_full_name $pin] [list $clock $corners $pin]
        }
      }
    }
  }
  set by_paths [dict size $found]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || $port in $clock_ports || [string match scan_* $port] || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach inst [lindex [port_register_cone $bterm 40] 0] {
      set iterm [$inst findITerm CLK]
      if {$iterm ne "NULL" && [dict exists $latencies $iterm]} {
        lassign [dict get $latencies $iterm] clock corners pin
        dict set found [sta::get_full_name $pin] [list $clock $corners $pin]
      }
    }
  }
  utl::info FLW 119 "port registers: $by_paths on timing paths from and to the ports, [dict size $found] with the port cones"
  return $found
}

proc port_offsets {registers means} {
  set offsets {}
  dict for {pin entry} $registers {
    lassign $entry clock corners
    set worst 0.0
    set late 0.0
    dict for {corner time} $corners {
      set offset [expr {($time - [dict get $means $clock $corner]) * 1e12}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
      if {$corner eq "slow"} {
        set late $offset
      }
    }
    dict set offsets $pin [list $late $worst]
  }
  return $offsets
}

# The group's worst offset from the mean, at both corners, as the timer has it now.
proc group_offset {pins clock means} {
  sta::worst_slack_cmd max
  set worst 0.0
  foreach pin $pins {
    set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
    set corners [dict get [::clock_arrival::at_vertex $vertex rise] $clock]
    dict for {corner time} $corners {
      set offset [expr {($time - [dict get $means $clock $corner]) * 1e12}]
      set worst [expr {abs($offset) > abs($worst) ? $offset : $worst}]
    }
  }
  return $worst
}

file mkdir $::env(ENGINE_BUILD)/reports
set means {}
set registers [port_registers means]
set offsets [port_offsets $registers $means]
set file [open $::env(ENGINE_BUILD)/reports/eco_port_registers$report_suffix.txt w]
set over 0
set port_groups {}
dict for {pin offset} $offsets {
  lassign $offset late worst
  puts $file [format "%-60s %s %8.1f %8.1f" $pin [lindex [dict get $registers $pin] 0] $late $worst]
  if {abs($worst) > $port_limit} {
    incr over
  }
  if {abs($late) > $port_limit} {
    set sta_pin [lindex [dict get $registers $pin] 2]
    dict lappend port_groups [[[sta::sta_to_db_pin $sta_pin] getNet] getName] $sta_pin
  }
}
utl::info FLW 115 "[dict size $registers] port registers, $over further than $port_limit ps from their clock's mean"

# Groups span at most group_span. A new pin on a routed tree net times at the
# net's driver, without the wire to it, and a new net times without wire.
# In run 30 the hit registers went to a buffer 140 um from its source net and
# came out 20 ps later instead of 90 ps earlier, and in run 31's trials
# buffers at the registers with branches of up to 80 um from an upper net came
# out 13 to 50 ps later than timed. So the buffer sits at the source net's pin
# nearest the group and drives the group over a new leaf. Each source is
# judged with the wire delay measured from its driver to that pin, the
# buffer's 0.6 fF at the end of that wire at about 25 ohm/um, and leaf_delay
# for each micron of new leaf. Only nets with a pin within branch_limit count,
# and only routed ones. The registers' own leaf feeds a buffer at the group
# with branch_delay for each micron of new branch.
set group_span [ord::microns_to_dbu 30.0]
set branch_limit [ord::microns_to_dbu 80.0]
set branch_delay 0.3
set leaf_delay 0.5
set branch_resistance 0.025
set buffer_capacitance 0.6

proc compact_groups {placed} {
  global group_span
  set xs [lmap member $placed {lindex $member 0}]
  set ys [lmap member $placed {lindex $member 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $placed] <= 16 && max($width, $height) <= $group_span} {
    return [list $placed]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $placed]
  set half [expr {[llength $sorted] / 2}]
  return [concat [compact_groups [lrange $sorted 0 [expr {$half - 1}]]] [compact_groups [lrange $sorted $half end]]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The nets of a leaf's buffer tree, from the root that its buffers lead up
# to: nets that a buffer drives and that reach no partition.
proc tree_nets {leaf} {
  global tree_cache
  set block [ord::get_db_block]
  set root [$block findNet $leaf]
  while {1} {
    set driver [net_driver $root]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set root [[$driver findITerm A] getNet]
  }
  set key [$root getName]
  if {[info exists tree_cache($key)]} {
    return $tree_cache($key)
  }
  set nets {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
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
    if {!$blocks && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      lappend nets $net
    }
  }
  set tree_cache($key) $nets
  return $nets
}

# Wire delay in ps from a net's driver to its pin nearest (x, y) at SS, as
# extracted, that pin's distance in um, and the driver's distance to that pin
# in um; empty where the timer has no arrival for the net.
proc branch_wire {net x y clock} {
  if {[$net getWire] eq "NULL"} {
    return {}
  }
  set driver ""
  set nearest ""
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
      set driver_xy [list $pin_x $pin_y]
    }
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $pin $distance $pin_x $pin_y]
    }
  }
  if {$driver eq "" || $nearest eq ""} {
    return {}
  }
  set times {}
  foreach pin [list $driver [lindex $nearest 0]] {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals $clock slow]} {
      return {}
    }
    lappend times [dict get $arrivals $clock slow]
  }
  lassign $nearest pin distance pin_x pin_y
  lassign $driver_xy driver_x driver_y
  set reach [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]
  return [list [expr {([lindex $times 1] - [lindex $times 0]) * 1e12}] [ord::dbu_to_microns $distance] \
    [ord::dbu_to_microns $reach] $pin_x $pin_y]
}

# The twelve nets of the tree with a pin nearest (x, y) within branch_limit,
# other than the leaf.
proc near_tree_nets {leaf x y} {
  global branch_limit
  set near {}
  foreach net [tree_nets $leaf] {
    if {[$net getName] eq $leaf} {
      continue
    }
    set distance 1e12
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {$found} {
        set distance [expr {min($distance, abs($pin_x - $x) + abs($pin_y - $y))}]
      }
    }
    if {$distance <= $branch_limit} {
      lappend near [list $distance $net]
    }
  }
  return [lmap entry [lrange [lsort -real -index 0 $near] 0 11] {lindex $entry 1}]
}

set index 0
dict for {leaf names} $port_groups {
  set clock [lindex [dict get $registers [get_full_name [lindex $names 0]]] 0]
  set placed {}
  foreach name $names {
    lassign [[sta::sta_to_db_pin $name] getAvgXY] found x y
    lappend placed [list $x $y $name]
  }
  foreach members [compact_groups $placed] {
    set x 0
    set y 0
    set group {}
    foreach member $members {
      lassign $member pin_x pin_y name
      set x [expr {$x + $pin_x / [llength $members]}]
      set y [expr {$y + $pin_y / [llength $members]}]
      lappend group $name
    }
    set before [group_offset $group $clock $means]
    set candidates {}
    sta::worst_slack_cmd max
    foreach net [concat [list [$block findNet $leaf]] [near_tree_nets $leaf $x $y]] {
      set wire [branch_wire $net $x $y $clock]
      if {[llength $wire] == 0} {
        continue
      }
      lassign $wire delay distance reach pin_x pin_y
      if {[$net getName] eq $leaf} {
        lappend candidates [list $net [expr {$delay + $branch_delay * $distance}] $x $y]
      } else {
        set load [expr {$branch_resistance * $reach * $buffer_capacitance}]
        lappend candidates [list $net [expr {$delay + $load + $leaf_delay * $distance}] $pin_x $pin_y]
      }
    }
    set name port_clock_${tag}$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    # The net must not share the cell's name, which Verilog readers reject.
    set output [odb::dbNet_create $block port_clock_net_${tag}$index]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    foreach member $group {
      set iterm [sta::sta_to_db_pin $member]
      $iterm disconnect
      $iterm connect $output
    }
    set best ""
    foreach candidate $candidates {
      lassign $candidate net correction place_x place_y
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $net
      set offset [expr {[group_offset $group $clock $means] + $correction}]
      if {$best eq "" || abs($offset) < abs([lindex $best 1])} {
        set best [list $net $offset $place_x $place_y]
      }
    }
    if {$best eq ""} {
      set best [list "" $before $x $y]
    }
    lassign $best net offset place_x place_y
    $buffer setLocation [expr {int($place_x)}] [expr {int($place_y)}]
    [$buffer findITerm A] disconnect
    if {abs($offset) >= abs($before) - 1.0} {
      foreach member $group {
        set iterm [sta::sta_to_db_pin $member]
        $iterm disconnect
        $iterm connect [$block findNet $leaf]
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      utl::info FLW 116 [format "%d registers of %s stay: offset %.1f ps, %.1f ps at best" \
        [llength $group] $leaf $before $offset]
      continue
    }
    [$buffer findITerm A] connect $net
    lappend port_cells $buffer
    foreach touched [list $leaf [$net getName] [$output getName]] {
      dict set port_nets $touched 1
    }

    # A leaf buffer left without loads goes, and the net above it is routed
    # again. The router stops on its output pin otherwise (DRT-0222 on run 30).
    set leaf_net [$block findNet $leaf]
    set leaf_driver ""
    set loads 0
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf_driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$leaf_net getBTerms]] == 0 && $leaf_driver ne "" && [string match BUF* [[$leaf_driver getMaster] getName]]} {
      set above [[$leaf_driver findITerm A] getNet]
      utl::info FLW 120 "[$leaf_driver getName] has no loads left and is removed"
      odb::dbInst_destroy $leaf_driver
      odb::dbNet_destroy $leaf_net
      array unset tree_cache
      dict unset port_nets $leaf
      dict set port_nets [$above getName] 1
    }
    utl::info FLW 117 [format "%s: %d registers of %s from %s, offset %.1f to %.1f ps" \
      $name [llength $group] $leaf [$net getName] $before $offset]
    incr index
  }
}
# Clock buffers left without loads go, up the tree, since the router stops
# on an output pin that no guide reaches (DRT-0222 on run 31's second round).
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
      dict unset port_nets [$output getName]
      set port_cells [lsearch -all -inline -not -exact $port_cells $inst]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      if {$above ne "NULL"} {
        dict set port_nets [$above getName] 1
      }
      incr removed
    }
  }
}
set registers [port_registers means]
set offsets [port_offsets $registers $means]
set over 0
dict for {pin offset} $offsets {
  lassign $offset late worst
  puts $file [format "after %-54s %s %8.1f %8.1f" $pin [lindex [dict get $registers $pin] 0] $late $worst]
  if {abs($worst) > $port_limit} {
    incr over
  }
}
close $file
utl::info FLW 118 "$index port clock buffers; $over port registers still further than $port_limit ps from the mean, before their route"
read_project_sdc
add_flow_margins

# CLOCK PIN SLEW
# Sign-off limits the slew at register clock pins to 60 ps at TT. On run 30,
# u_road_merge/end_index[0] read 73 ps there, alone at the end of 100 um of
# wire from a BUFx16f. The register pins of a clock net that exceed
# slew_limit at SS get a repeater halfway between the net's driver and them.
# Other loads stay, so that a port clock buffer on the same net keeps its
# arrival.
set slew_limit 70.0
set slow_nets {}
foreach pin [get_pins -hierarchical -filter "is_register_clock"] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set slew [expr {[get_property $pin slew_max] * 1.0}]
  if {$slew > $slew_limit} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend slow_nets [$net getName] [sta::sta_to_db_pin $pin]
    utl::info FLW 121 [format "%s: %.1f ps of clock slew on %s" [get_full_name $pin] $slew [$net getName]]
  }
}
set repeated 0
dict for {name slow_pins} $slow_nets {
  set net [$block findNet $name]
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set loads [expr {[llength [$net getITerms]] - 1}]
  set far {}
  set reach 0
  foreach iterm $slow_pins {
    lassign [$iterm getAvgXY] found x y
    set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
    lappend far [list $iterm $x $y]
  }
  set x 0.0
  set y 0.0
  foreach load $far {
    set x [expr {$x + [lindex $load 1] / double([llength $far])}]
    set y [expr {$y + [lindex $load 2] / double([llength $far])}]
  }
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clock_repeater_${tag}$repeated]
  $repeater setLocation [expr {int(($x + $driver_x) / 2)}] [expr {int(($y + $driver_y) / 2)}]
  $repeater setPlacementStatus PLACED
  set output [odb::dbNet_create $block clock_repeater_net_${tag}$repeated]
  $output setSigType CLOCK
  [$repeater findITerm Y] connect $output
  [$repeater findITerm A] connect $net
  foreach load $far {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $output
  }
  lappend port_cells $repeater
  dict set port_nets $name 1
  dict set port_nets [$output getName] 1
  utl::info FLW 122 "[$repeater getName] on $name for [llength $far] of $loads loads, [format %.0f [ord::dbu_to_microns $reach]] um from [$driver getName]"
  incr repeated
}
utl::info FLW 123 "[dict size $slow_nets] clock nets with register pins over $slew_limit ps at SS, $repeated repeaters"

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

# CLOCK LEAVES OF HOLD ENDPOINTS
# Some hold misses have no data cell left to slow: run 28's first ECO left
# u_hit_filter/input_superstrip[7]/SI and u_road_merge/report_event[4] and [5]
# at -2.2 to -0.7 ps at FF, behind RVT hold buffers or a partition output.
# The buffer that drives such an endpoint's clock leaf moves one threshold step
# faster, so that the leaf's registers capture a little earlier. It is kept
# where the hold shortfall of the whole design (below the margin, at SS and FF)
# falls and the worst setup at SS stays above both its value before and the
# setup margin; the registers that the leaf launches from count in both.
# Buffers above the leaves stay as they are. A trial that also moved them
# (run 28, second ECO) shifted the mean clock arrival that the port budgets
# count from, and a new session then read -6.5 ps of hold on hit_superstrip[8]
# where the ECO itself had read +2.7 ps.
proc hold_shortfall {} {
  global hold_margin
  set total 0.0
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max $hold_margin] {
      set total [expr {$total + $hold_margin - [get_property $path slack]}]
    }
  }
  return $total
}

proc worst_setup {} {
  return [worst_slack_of [find_timing_paths -path_delay max -scenes slow -group_path_count 1]]
}

proc leaf_buffer {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set rejected {}
set kept_clock 0
for {set round 0} {$round < 4} {incr round} {
  set candidates {}
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 200 \
                    -endpoint_path_count 1 -slack_max $hold_margin] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]
      if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
        continue
      }
      set buffer [leaf_buffer $inst]
      if {$buffer ne "" && [lindex [flavour_of $buffer] 1] in {R L} && ![dict exists $rejected [$buffer getName]]} {
        dict set candidates [$buffer getName] $buffer
      }
    }
  }
  set kept_round 0
  dict for {name inst} $candidates {
    lassign [flavour_of $inst] base flavour
    set faster [expr {$flavour eq "R" ? "L" : "SL"}]
    set shortfall_before [hold_shortfall]
    set setup_before [worst_setup]
    swap_to $inst $faster
    refresh_parasitics
    set shortfall_after [hold_shortfall]
    set setup_after [worst_setup]
    if {$shortfall_after < $shortfall_before - 0.5 && $setup_after >= min($setup_before, $setup_margin)} {
      lappend swaps [list $name $flavour $faster clock_leaf]
      incr kept_round
      utl::info FLW 113 [format "%s moved from %s: hold shortfall %.1f to %.1f ps, worst setup %.1f ps" \
        $name $flavour $shortfall_before $shortfall_after $setup_after]
    } else {
      swap_to $inst $flavour
      refresh_parasitics
      dict set rejected $name 1
    }
  }
  utl::info FLW 114 "leaf round $round: [dict size $candidates] leaf buffers of hold endpoints below the margin, $kept_round made faster"
  incr kept_clock $kept_round
  if {$kept_round == 0} {
    break
  }
}

# A net is marked for the open incremental global route by taking one of its
# pins off and putting it back, which the router's callbacks see.
proc mark_for_global_route {net} {
  if {$net eq "NULL"} {
    error "no net to mark for the global route"
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm eq ""} {
    return
  }
  $iterm disconnect
  $iterm connect $net
}

# Guides for a net that the incremental global route left without any: one box
# over its pins, 2 um wider on each side, on M1 to M5. On run 30 six of the ten
# port clock nets got no guides, though marked, and the detailed route passed
# them by without a message.
proc guide_unguided {net} {
  if {[llength [$net getGuides]] > 0} {
    return 0
  }
  set margin [ord::microns_to_dbu 2.0]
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
  if {$box eq ""} {
    return 0
  }
  lassign $box x0 y0 x1 y1
  set rect [odb::Rect]
  $rect init [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
  set tech [[ord::get_db] getTech]
  foreach name {M1 M2 M3 M4 M5} {
    set layer [$tech findLayer $name]
    odb::dbGuide_create $net $layer $layer $rect 0
  }
  return 1
}

# Signal nets with two pins or more and no wires, as design_is_routed counts them.
proc unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# HOLD BUFFERS
# What the swaps leave below zero at FF gets delay buffers in front of its
# pin, about 10 ps each at FF. In run 28 these were the hit inputs, whose
# leaf was SLVT already and whose data cells RVT. Every other cell is locked
# while they are legalized, and only the nets on the changed pins lose their
# wires and are routed again. ENGINE_ECO_HOLD_BUFFERS=0 leaves the step out.
set failing [find_timing_paths -path_delay min -scenes fast -group_path_count 200 -endpoint_path_count 1 -slack_max 0]
set added 0
set hold_buffers [expr {[llength $failing] && !([info exists ::env(ENGINE_ECO_HOLD_BUFFERS)] && !$::env(ENGINE_ECO_HOLD_BUFFERS))}]
if {$hold_buffers || [llength $port_cells]} {
  source $::env(FASTROUTE_TCL)
  set_global_routing_layer_adjustment M2 0.55
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4 0.25
  set_global_routing_layer_adjustment M5 0.20
  set_global_routing_layer_adjustment M6 0.20
  set_global_routing_layer_adjustment M7 0.15
  set repairs {}
  foreach path $failing {
    lappend repairs [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $port_cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  # The incremental global route gives new guides only to nets whose pins
  # change while it is open. The port clock buffers were wired before it was
  # opened, so their nets are marked again here; on run 29 the route ended
  # with 0 violations and nets left without wires, which fits those nets
  # having no guides.
  foreach name [dict keys $port_nets] {
    mark_for_global_route [$block findNet $name]
  }
  set touched $port_nets
  if {!$hold_buffers} {
    set repairs {}
  }
  foreach repair $repairs {
    lassign $repair name slack
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    # Each buffer costs about 18 ps of setup at SS. In run 31's first round,
    # 106 of them put -43 ps of setup on u_hit_filter/filter_offset[7].
    set setup [expr {[get_property $pin slack_max] * 1.0}]
    set count [expr {min(int(ceil(($hold_margin - $slack) / 10.0)), max(0, int(floor(($setup - 5.0) / 18.0))))}]
    if {$count == 0} {
      utl::warn FLW 125 "$name: no hold buffer, setup slack [format %.1f $setup] ps"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    dict set touched [[$iterm getNet] getName] 1
    lassign [$iterm getAvgXY] found x y
    for {set step 0} {$step < $count} {incr step} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_hold_${tag}$added -net_name eco_hold_net_${tag}$added
      # The new net's name gets a number appended, so it is read back from the pin.
      dict set touched [[$iterm getNet] getName] 1
      incr added
    }
  }
  # Free sites beside each new buffer keep its neighbours' pins reachable.
  if {$added} {
    set_placement_padding -instances [get_cells eco_hold_${tag}*] -left 2 -right 2
  }
  foreach cell $port_cells {
    set_placement_padding -instances [sta_cell $cell] -left 2 -right 2
  }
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
  global_route -end_incremental -allow_congestion
  set guided 0
  foreach name [dict keys $touched] {
    incr guided [guide_unguided [$block findNet $name]]
  }
  utl::info FLW 88 "$guided rerouted nets without guides were given a box over their pins"

  # The tree's ruled nets taper to the default rule at their pins, and the
  # router reads a routed net back without its tapers: their pin connections
  # then give false spacing markers, which hold the route until its fourth
  # iteration (runs/incremental_route.rst). Ruled nets that keep their wires
  # are routed without the rule, which their wires meet already.
  set ruled {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
      lappend ruled [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }

  # The router can stop with DRT-1231 on a pin next to a new buffer, on a net
  # that was not touched. That net loses its wires too, and the route starts
  # again.
  for {set attempt 0} {$attempt < 6} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(ENGINE_BUILD)/reports/eco_route_drc$report_suffix.rpt -droute_end_iter 64 -verbose 1} message]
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
  # Nets still without wires are listed, marked for the global route and
  # routed once more; any left after that stop the stage.
  for {set attempt 0} {$attempt < 2 && ![design_is_routed]} {incr attempt} {
    set unrouted [unrouted_nets]
    set file [open $::env(ENGINE_BUILD)/reports/eco_unrouted${report_suffix}_$attempt.txt w]
    foreach net $unrouted {
      puts $file "[$net getName] [$net getSigType] [llength [$net getITerms]] [llength [$net getBTerms]] guides [llength [$net getGuides]]"
    }
    close $file
    utl::warn FLW 87 "[llength $unrouted] nets without wires after the route, attempt $attempt: [lrange [lmap net $unrouted {$net getName}] 0 9]"
    if {$attempt == 0} {
      global_route -start_incremental
      foreach net $unrouted {
        mark_for_global_route $net
      }
      global_route -end_incremental -allow_congestion
    }
    foreach net $unrouted {
      guide_unguided $net
    }
    detailed_route -output_drc $::env(ENGINE_BUILD)/reports/eco_route_drc${report_suffix}_$attempt.rpt -droute_end_iter 64 -verbose 1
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
    write_db $::env(ENGINE_BUILD)/eco_unrouted$report_suffix.odb
    error "some nets are left unrouted after the hold buffers (database in eco_unrouted$report_suffix.odb)"
  }
  utl::info FLW 85 "[llength $repairs] hold endpoints, $added delay buffers, [dict size $touched] nets routed again"
}

file mkdir $::env(ENGINE_BUILD)/reports
set file [open $::env(ENGINE_BUILD)/reports/eco_swaps.txt [expr {$round == 1 ? "w" : "a"}]]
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

write_db $::env(ENGINE_BUILD)/$result_db
