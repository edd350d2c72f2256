source [file join [file dirname [info script]] top_stage_setup.tcl]
read_db $::env(ENGINE_BUILD)/placed.odb
source $::env(SET_RC_TCL)
read_project_sdc
set_dont_use $::env(ENGINE_DONT_USE)
set block [ord::get_db_block]

# CLOCK WIRES
# The platform estimates clock wires at about 51 ohm/um. The trees are routed
# on M4 to M7, so they are sized for M5 wire instead.
set_wire_rc -clock -layer M5

# PARTITION CLOCK PINS
# The tree builder would put the eight partitions on a macro tree of their own
# and balance their pins, not their registers, against the top's flops. Their
# clock pins leave the net here and get a trunk of their own below.
set clock_net [[$block findBTerm clk] getNet]
set bank_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend bank_clock_pins $iterm
  }
}
if {[llength $bank_clock_pins] != 8} {
  error "expected 8 partition clock pins on [$clock_net getName], found [llength $bank_clock_pins]"
}
foreach iterm $bank_clock_pins {
  $iterm disconnect
}

# REGISTER TREES
# Clusters of at most 10 sinks within 20 um, as in the partition. With 20 and
# 40 um, run 24 had leaf nets such as clknet_leaf_25_clk_regs spread over
# 174 um of the spine, and 45 clock pins at up to 118 ps of slew at TT
# against 60 ps.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
  -sink_clustering_size 10 -sink_clustering_max_diameter 20

# REGISTERS ON UPPER TREE LEVELS
# Run 25's tree left one register, u_road_merge/end_index[5], on a level-3 net
# (a BUFx8 driving ten leaf buffers over 200 um), and sign-off read 196 ps of
# clock slew at TT at its pin against 60 ps. Such a register moves to the leaf
# net of the nearest leaf buffer on its net, one buffer deeper like the others.
set moved_registers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential]} {
      lappend registers $iterm
    } elseif {[string match clkbuf_* [$inst getName]]} {
      lappend buffers $inst
    }
  }
  if {![llength $registers] || ![llength $buffers]} {
    continue
  }
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach buffer $buffers {
      lassign [[$buffer findITerm A] getAvgXY] found bx by
      set length [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best eq "" || $length < $best_length} {
        set best $buffer
        set best_length $length
      }
    }
    set leaf [[$best findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $leaf
    utl::info FLW 92 "[[$iterm getInst] getName] moved from [$net getName] to [$leaf getName], [format %.1f [ord::dbu_to_microns $best_length]] um away"
    incr moved_registers
  }
}
puts "registers moved from upper tree levels to leaf nets: $moved_registers"

move_into_rows
detailed_placement

set ::clock_tree_built 1
read_project_sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A clock buffer at x y in dbu, fed from a net, and the new net that it drives.
proc clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $output
}

# Delay buffers go in front of the sinks of a net, one at a time, until the
# measured error is no longer below -8 ps. They are LVT, as the tree's buffers
# are: a chain of 19 RVT BUFx2 in run 17 took 570 ps at SS and 280 ps at FF,
# against 1.4 times from SS to FF for the clk tree, which left axi_aclk 108 ps
# late at SS and 141 ps early at FF, and hold repair then filled the crossings
# with buffers.
set pad_master BUFx4_ASAP7_75t_L
proc pad_until_balanced {name sinks error_command} {
  global pad_master
  set master $pad_master
  set count 0
  while {[set error [uplevel 1 $error_command]] < -8.0 && $count < 40} {
    set first [lindex $sinks 0]
    set input [$first getNet]
    lassign [$first getAvgXY] found x y
    set output [clock_buffer ${name}_delay_$count $master $input $x $y]
    foreach sink $sinks {
      $sink disconnect
      $sink connect $output
    }
    estimate_parasitics -placement
    incr count
  }
  puts [format "%s: %d delay buffers, %+.1f ps from balance" $name $count $error]
}

# Legalization spreads a stack of delay buffers and lengthens their wires. The
# chain is legalized and measured again, and its last buffers come out while
# the sinks are more than 8 ps late, or more go in while they are early. One
# buffer can be worth more than the 16 ps window (about 40 ps at the register
# root in run 27), and the chain then swings between two counts. It keeps the
# count nearer balance, and the last state is always legalized and measured:
# in run 27 a buffer added after the last measurement put the top's registers
# 72 ps after the target that the taps were balanced to.
proc remove_pad {name sinks count} {
  set block [ord::get_db_block]
  set pad [$block findInst ${name}_delay_$count]
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  foreach sink $sinks {
    $sink disconnect
    $sink connect $input
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
}

proc add_pad {name sinks count} {
  set first [lindex $sinks 0]
  lassign [$first getAvgXY] found x y
  set output [clock_buffer ${name}_delay_$count $::pad_master [$first getNet] $x $y]
  foreach sink $sinks {
    $sink disconnect
    $sink connect $output
  }
}

proc settle_pads {name sinks error_command} {
  set block [ord::get_db_block]
  set count 0
  while {[$block findInst ${name}_delay_$count] ne "NULL"} {
    incr count
  }
  set errors {}
  for {set round 0} {$round < 12} {incr round} {
    move_into_rows
    detailed_placement
    estimate_parasitics -placement
    set error [uplevel 1 $error_command]
    dict set errors $count $error
    if {$error > 8.0 && $count > 0} {
      set next [expr {$count - 1}]
    } elseif {$error < -8.0 && $count < 40} {
      set next [expr {$count + 1}]
    } else {
      break
    }
    if {[dict exists $errors $next] && abs([dict get $errors $next]) >= abs($error)} {
      break
    }
    if {$next < $count} {
      remove_pad $name $sinks $next
    } else {
      add_pad $name $sinks $count
    }
    set count $next
  }
  puts [format "%s: %d delay buffers after legalization, %+.1f ps from balance" $name $count $error]
}

# PARTITION TRUNK
# The partitions' clock pins sit at the centre of their pin edges, one south
# and one north pin in each column. A root buffer in the middle of the spine
# below the clk port starts a trunk of repeaters to each column, and a tap
# buffer drives each pin. The register tree hangs from the trunk's root buffer
# (below). Each tap is then delayed until the partition's port registers meet
# the top's registers that exchange data with them (PARTITION BALANCE).
set spine_low ""
dict for {span heights} [row_areas] {
  lassign $heights low high
  if {$spine_low eq "" || [lindex $span 1] - [lindex $span 0] > $widest} {
    set widest [expr {[lindex $span 1] - [lindex $span 0]}]
    set spine_low $low
    set spine_high $high
  }
}
set trunk_y [expr {($spine_low + $spine_high) / 2}]
set trunk_spacing 100.0
set trunk_repeater BUFx12f_ASAP7_75t_L

set register_roots {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend register_roots $iterm
  }
}
lassign [[$block findBTerm clk] getFirstPinLocation] found source_x port_y
set source [clock_buffer clock_trunk_root BUFx16f_ASAP7_75t_L $clock_net $source_x $trunk_y]
puts "partition trunk starts below the clk port at x [ord::dbu_to_microns $source_x] um"

set columns {}
foreach iterm $bank_clock_pins {
  lassign [$iterm getAvgXY] found x y
  dict lappend columns $x $iterm
}
set spacing [ord::microns_to_dbu $trunk_spacing]
set taps {}
dict for {column pins} $columns {
  set net $source
  set steps [expr {abs($column - $source_x) / $spacing}]
  set direction [expr {$column < $source_x ? -1 : 1}]
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$source_x + $direction * $step * $spacing}]
    set net [clock_buffer clock_trunk_${column}_$step $trunk_repeater $net $x $trunk_y]
  }
  foreach iterm $pins {
    set bank [[$iterm getInst] getName]
    lassign [$iterm getAvgXY] found x y
    $iterm connect [clock_buffer clock_tap_$bank BUFx16f_ASAP7_75t_L $net $x $y]
    lappend taps $bank
  }
}
move_into_rows
detailed_placement
estimate_parasitics -placement

# REGISTER TREE ON THE TRUNK ROOT
# The register tree was built from the port net beside the trunk, so a path
# between a partition and a top register shared no clock buffer, not even the
# wire from the clk port at the north edge down to the spine (about 200 um and
# 220 ps at SS), and the 5% derates fell on both whole latencies. Its root now
# hangs from the trunk's root buffer, which makes that wire and buffer common,
# and delay put in front of it still moves every top register alike.
foreach iterm $register_roots {
  $iterm disconnect
  $iterm connect $source
}
estimate_parasitics -placement

# NEIGHBOUR REGISTERS
# The top's registers that exchange data with given pins: forward from output
# pins and backward from input pins, through combinational cells and buffers,
# to the first registers. The partitions and the AXI registers are balanced
# against their neighbours, not against the mean of every register, which lay
# about 40 ps from the spine and merge registers on the partitions' pins.
proc neighbour_registers {iterms} {
  set found {}
  set seen {}
  set forward {}
  set backward {}
  foreach iterm $iterms {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend forward $net
    } else {
      lappend backward $net
    }
  }
  for {set depth 0} {$depth < 40 && [llength $forward] + [llength $backward]} {incr depth} {
    set next_forward {}
    set next_backward {}
    foreach direction {forward backward} nets [list $forward $backward] {
      foreach net $nets {
        if {[dict exists $seen $direction,[$net getId]]} {
          continue
        }
        dict set seen $direction,[$net getId] 1
        foreach iterm [$net getITerms] {
          if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} {
            continue
          }
          if {[$master isSequential]} {
            if {[string match SDFH* [$master getName]]} {
              dict set found [$inst getName] 1
            }
            continue
          }
          foreach other [$inst getITerms] {
            set onward [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
            set onward_net [$other getNet]
            if {$onward && $onward_net ne "NULL" && [$onward_net getSigType] eq "SIGNAL"} {
              if {$direction eq "forward"} {
                lappend next_forward $onward_net
              } else {
                lappend next_backward $onward_net
              }
            }
          }
        }
      }
    }
    set forward $next_forward
    set backward $next_backward
  }
  return [dict keys $found]
}

proc mean_arrival {instances {clock clk} {corner slow}} {
  set total 0.0
  set count 0
  foreach name $instances {
    set arrival [clock_arrival $name/CLK $clock $corner]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "no $clock arrival at any of [llength $instances] registers"
  }
  return [expr {$total / $count}]
}

foreach bank $taps {
  set pins {}
  foreach iterm [[$block findInst $bank] getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name ne "clk" && ![string match scan_* $name]} {
      lappend pins $iterm
    }
  }
  set bank_neighbours($bank) [neighbour_registers $pins]
  puts "$bank: [llength $bank_neighbours($bank)] top registers exchange data with it"
}

# PARTITION BALANCE
# A partition's port registers are counted at its pin's arrival plus the mean
# latency of its port registers that its view gives for the corner, and met
# against the top's own registers that exchange data with that partition. The
# balance is made at SS. The partition's tree speeds up less from SS to FF
# than the top's trunk and pads, so at FF the partitions come about 25 ps
# later than at SS. That costs only hold into the partitions, which has about
# 75 ps at FF, while an early partition at SS costs the setup of the
# broadcast into the far partitions and the hold of the partition outputs, as
# in run 27 and in a trial balanced on the mean of both corners. A partition
# that would still come after its neighbours is met by delaying the top's
# register tree at its root, and the taps that are then early get delay
# buffers of their own.
foreach corner {slow fast} {
  set bank_insertion($corner) [bank_insertion $corner]
}
puts [format "partition port registers: %.1f ps after the clk pin at SS, %.1f ps at FF" \
  $bank_insertion(slow) $bank_insertion(fast)]

proc bank_error {bank {corners slow}} {
  global bank_insertion bank_neighbours
  set total 0.0
  foreach corner $corners {
    set registers [expr {[clock_arrival $bank/clk clk $corner] + $bank_insertion($corner)}]
    set total [expr {$total + $registers - [mean_arrival $bank_neighbours($bank) clk $corner]}]
  }
  return [expr {$total / [llength $corners]}]
}

proc latest_bank_error {} {
  global taps
  set latest ""
  foreach bank $taps {
    set error [bank_error $bank]
    if {$latest eq "" || $error > $latest} {
      set latest $error
    }
  }
  return $latest
}

pad_until_balanced clock_register_root $register_roots {expr {-[latest_bank_error]}}
settle_pads clock_register_root $register_roots {expr {-[latest_bank_error]}}

# AXI CLOCK
# axi_aclk is clk divided from the same source, and every crossing between
# them is timed, so its small tree is delayed at its root until its registers
# meet their neighbours in clk.
set axi_port_net [[$block findBTerm axi_aclk] getNet]
set axi_sinks {}
foreach iterm [$axi_port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend axi_sinks $iterm
  }
}
set axi_registers {}
foreach iterm $axi_sinks {
  set pending [list [$iterm getInst]]
  while {[llength $pending]} {
    set pending [lassign $pending inst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend axi_registers [$inst getName]
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        foreach load [[$out getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend pending [$load getInst]
          }
        }
      }
    }
  }
}
set axi_pins {}
foreach name $axi_registers {
  foreach iterm [[$block findInst $name] getITerms] {
    if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [[$iterm getMTerm] getName] ne "CLK" && [$iterm getNet] ne "NULL"} {
      lappend axi_pins $iterm
    }
  }
}
set axi_neighbours {}
foreach name [neighbour_registers $axi_pins] {
  if {[lsearch -exact $axi_registers $name] < 0} {
    lappend axi_neighbours $name
  }
}
puts "[llength $axi_registers] axi_aclk registers, [llength $axi_neighbours] clk registers exchange data with them"
proc axi_error {} {
  global axi_registers axi_neighbours
  set total 0.0
  foreach corner {slow fast} {
    set total [expr {$total + [mean_arrival $axi_registers axi_aclk $corner] - [mean_arrival $axi_neighbours clk $corner]}]
  }
  return [expr {$total / 2}]
}
pad_until_balanced axi_aclk_balance $axi_sinks axi_error
settle_pads axi_aclk_balance $axi_sinks axi_error

# PARTITION TAPS
# The taps come last and are settled twice, since legalizing any delay buffer
# moves the tree's buffers nearby and with them the top's registers by a few
# ps.
foreach bank $taps {
  set tap_input [list [[$block findInst clock_tap_$bank] findITerm A]]
  pad_until_balanced clock_tap_$bank $tap_input {bank_error $bank}
  settle_pads clock_tap_$bank $tap_input {bank_error $bank}
}
foreach bank $taps {
  settle_pads clock_tap_$bank [list [[$block findInst clock_tap_$bank] findITerm A]] {bank_error $bank}
}

foreach corner {slow fast} {
  foreach bank $taps {
    puts [format "%s at %s: clk pin %.1f ps, port registers %+.1f ps from their neighbours' mean" \
      $bank $corner [clock_arrival $bank/clk clk $corner] [bank_error $bank $corner]]
  }
  puts [format "axi_aclk registers: %+.1f ps from their neighbours in clk at %s" \
    [expr {[mean_arrival $axi_registers axi_aclk $corner] - [mean_arrival $axi_neighbours clk $corner]}] $corner]
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# CORE RESET REGISTER
# core_reset_n drives the eight partitions' rst_n pins, which lie up to the
# ends of the spine. Run 26's first global route missed u_bank0/rst_n by
# 55 ps with the register on a leaf 66 ps later than the top's mean. It gets a
# clock buffer of its own, fed from the first tree level that reaches it at
# least 85 ps before its leaf, so that it launches about 60 ps early. Its other
# loads are the top's synchronous resets, whose setup only gains; hold is
# repaired below.
set reset_register [$block findInst {core_reset_n$_DFF_P_}]
if {$reset_register eq "NULL"} {
  error "no core reset register core_reset_n"
}
set reset_clock [$reset_register findITerm CLK]
set leaf_arrival [clock_arrival [$reset_register getName]/CLK]
set source_net [$reset_clock getNet]
while {1} {
  set driver [clock_driver $source_net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    break
  }
  set driver_inst [$driver getInst]
  set source_net [[$driver_inst findITerm A] getNet]
  if {[clock_arrival [$driver_inst getName]/A] <= $leaf_arrival - 85.0} {
    break
  }
}
lassign [$reset_clock getAvgXY] found x y
$reset_clock disconnect
$reset_clock connect [clock_buffer core_reset_clock BUFx4_ASAP7_75t_L $source_net $x $y]
move_into_rows
detailed_placement
estimate_parasitics -placement
puts [format "core_reset_n: clk arrival %.1f ps from %s, was %.1f ps on its leaf" \
  [clock_arrival [$reset_register getName]/CLK] [$source_net getName] $leaf_arrival]

# TIMING REPAIR
# Setup is repaired at SS and hold at both corners. The margins cover the
# step from placement parasitics to the routed extraction.
# The constraints are read again on the finished tree, for port budgets that
# count from its arrivals and for the flow's margins, which need the
# partitions clocked.
read_project_sdc
add_flow_margins
set setup_margin 10
set hold_margin 10
estimate_parasitics -placement
repair_design -max_wire_length 150

# ARBITER REGISTERS
# The roads of the partitions reach the arbiter's registers in the spine centre
# through up to 330 um of wire and the round-robin select. Run 28 missed them by
# up to 52 ps at the tree and at global route with the partitions balanced on
# their neighbours, while every path out of those registers had more than 350 ps
# to spare. The top's registers that capture a partition output late get their
# clock through delay buffers of their own on their leaf, one level a round,
# for at most three rounds, skipping those whose paths out have less than
# 90 ps or whose data input less than 35 ps of hold at FF. Run 28b delayed
# them by up to five buffers before repair, and hold repair then gave up on
# 3,280 endpoints (-56 ps on the drop reports).
# The long wires are buffered first, so that the skew below answers the
# paths as repair will leave them.
estimate_parasitics -placement
set bank_outputs {}
foreach bank $taps {
  foreach iterm [[$block findInst $bank] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend bank_outputs [get_pins $bank/[[$iterm getMTerm] getName]]
    }
  }
}

# A search invalidates the paths of the one before, so the names are taken
# first and the paths out of each register are searched afterwards.
proc late_captures {outputs limit} {
  set late {}
  foreach path [find_timing_paths -through $outputs -path_delay max -scenes slow -group_path_count 5000 -endpoint_path_count 1 -slack_max $limit] {
    set pin [get_full_name [get_property $path endpoint]]
    if {[regexp {^(.*)/D$} $pin -> name]} {
      dict set late $name [get_property $path slack]
    }
  }
  return $late
}

proc launch_slack {name} {
  set paths [find_timing_paths -from [get_cells $name] -path_delay max -scenes slow -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# Hold of the register's data input at FF, which each delay buffer eats into.
proc hold_room {name} {
  set paths [find_timing_paths -to [get_pins $name/D] -path_delay min -scenes fast -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

set setup_margin_ports 10
set launch_floor 90.0
set hold_floor 35.0
set skewed {}
for {set round 0} {$round < 3} {incr round} {
  set late [late_captures $bank_outputs $setup_margin_ports]
  set names {}
  dict for {name capture} $late {
    if {[launch_slack $name] >= $launch_floor && [hold_room $name] >= $hold_floor} {
      lappend names $name
    }
  }
  puts [format "arbiter round %d: %d registers capture a partition output below %d ps, %d of them with %.0f ps on the paths out and %.0f ps of hold" \
    $round [dict size $late] $setup_margin_ports [llength $names] $launch_floor $hold_floor]
  if {[llength $names] == 0} {
    break
  }
  set leaves {}
  foreach name $names {
    dict lappend leaves [get_full_name [get_nets -of_objects [get_pins $name/CLK]]] $name/CLK
  }
  set index 0
  dict for {leaf pins} $leaves {
    insert_buffer -net [get_nets $leaf] -load_pins [get_pins $pins] -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name clock_skew_${round}_$index -net_name clock_skew_${round}_$index
    incr index
  }
  lappend skewed {*}$names
  move_into_rows
  detailed_placement
  estimate_parasitics -placement
}
puts "arbiter registers with delayed clocks: [llength [lsort -unique $skewed]]"

# BROADCAST REGISTERS
# The registers that send hits and configuration to the partitions hang from
# the late end of the top's register tree. In run 28 u_spine_hit/hit_offset[1]
# was clocked 128 ps after the port registers of u_bank3, and global route
# missed the broadcast into the far partitions by up to 94 ps. A register whose
# path into a partition input misses the flow's margin, and whose own inputs
# have room, is clocked from a buffer of its own on an earlier level of its
# tree, about as much earlier as it misses.
set bank_inputs {}
foreach bank $taps {
  foreach iterm [[$block findInst $bank] getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $name ne "clk" && ![string match scan_* $name]} {
      lappend bank_inputs [get_pins $bank/$name]
    }
  }
}
set launches {}
foreach path [find_timing_paths -to $bank_inputs -path_delay max -scenes slow -group_path_count 5000 -endpoint_path_count 1 -slack_max $setup_margin_ports] {
  set start [get_full_name [get_property $path startpoint]]
  if {[regexp {^(.*)/(CLK|QN|Q)$} $start -> name]} {
    if {![dict exists $launches $name] || [get_property $path slack] < [dict get $launches $name]} {
      dict set launches $name [get_property $path slack]
    }
  }
}
set early_groups {}
dict for {name slack} $launches {
  set data_pin [get_pins -quiet $name/D]
  if {[llength $data_pin] == 0} {
    continue
  }
  set paths [find_timing_paths -to $data_pin -path_delay max -scenes slow -group_path_count 1]
  set room [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] - 60.0 : 200.0}]
  set advance [expr {min($setup_margin_ports - $slack + 10.0, $room)}]
  if {$advance < 15.0} {
    continue
  }
  set clock_iterm [sta::sta_to_db_pin [get_pins $name/CLK]]
  set leaf [[$clock_iterm getNet] getName]
  if {![dict exists $early_groups $leaf] || $advance < [lindex [dict get $early_groups $leaf] 0]} {
    dict set early_groups $leaf [list $advance [expr {[dict exists $early_groups $leaf] ? [lindex [dict get $early_groups $leaf] 1] : {}}]]
  }
  dict set early_groups $leaf [list [lindex [dict get $early_groups $leaf] 0] [concat [lindex [dict get $early_groups $leaf] 1] [list $name]]]
}
set index 0
dict for {leaf group} $early_groups {
  lassign $group advance names
  set leaf_arrival [clock_arrival [lindex $names 0]/CLK]
  set source_net [$block findNet $leaf]
  while {1} {
    set driver [clock_driver $source_net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set driver_inst [$driver getInst]
    set source_net [[$driver_inst findITerm A] getNet]
    if {[clock_arrival [$driver_inst getName]/A] <= $leaf_arrival - $advance} {
      break
    }
  }
  set x 0
  set y 0
  set iterms {}
  foreach name $names {
    set iterm [sta::sta_to_db_pin [get_pins $name/CLK]]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / [llength $names]}]
    set y [expr {$y + $pin_y / [llength $names]}]
    lappend iterms $iterm
  }
  set early_net [clock_buffer clock_early_$index BUFx4_ASAP7_75t_L $source_net [expr {int($x)}] [expr {int($y)}]]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $early_net
  }
  puts [format "clock_early_%d: %d registers from %s, wanted %.1f ps earlier" $index [llength $names] [$source_net getName] $advance]
  incr index
}
move_into_rows
detailed_placement
estimate_parasitics -placement
puts "broadcast registers clocked earlier: [dict size $launches] late launches, $index leaf groups moved"

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
move_into_rows
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLIES OF NEW CELLS
global_connect
check_supply_pins

# REPORTS
estimate_parasitics -placement
check_constrained
report_clock_skew
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

write_db $::env(ENGINE_BUILD)/cts.odb
