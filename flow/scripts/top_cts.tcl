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
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
  -sink_clustering_size 20 -sink_clustering_max_diameter 40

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
# measured error is no longer below -10 ps.
proc pad_until_balanced {name sinks error_command} {
  set count 0
  while {[set error [uplevel 1 $error_command]] < -10.0 && $count < 24} {
    set first [lindex $sinks 0]
    set input [$first getNet]
    lassign [$first getAvgXY] found x y
    set output [clock_buffer ${name}_delay_$count BUFx4_ASAP7_75t_L $input $x $y]
    foreach sink $sinks {
      $sink disconnect
      $sink connect $output
    }
    estimate_parasitics -placement
    incr count
  }
  puts [format "%s: %d delay buffers, %+.1f ps from balance" $name $count $error]
}

# PARTITION TRUNK
# The partitions' clock pins sit at the centre of their pin edges, one south
# and one north pin in each column. A root buffer in the middle of the spine
# below the clk port starts a trunk of BUFx12f repeaters at most 100 um apart
# to each column, and a tap buffer drives each pin. The trunk hangs off the
# port net beside the register tree's own root, so that delay put in front of
# that root moves every top register alike. Each tap is then delayed until the
# partition's registers, at the pin's arrival plus the insertion delay of its
# slow view, meet the mean arrival at the top's registers.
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
set spacing [ord::microns_to_dbu 100.0]
set taps {}
dict for {column pins} $columns {
  set net $source
  set steps [expr {abs($column - $source_x) / $spacing}]
  set direction [expr {$column < $source_x ? -1 : 1}]
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$source_x + $direction * $step * $spacing}]
    set net [clock_buffer clock_trunk_${column}_$step BUFx12f_ASAP7_75t_L $net $x $trunk_y]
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

# PARTITION BALANCE
# A partition whose registers would still come after the top's is met by
# delaying the top's register tree at its root on the port net. The taps that
# are then early get delay buffers of their own.
set bank_insertion [bank_insertion]

proc latest_bank {} {
  global taps bank_insertion
  set latest ""
  foreach bank $taps {
    set arrival [expr {[clock_arrival $bank/clk] + $bank_insertion}]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

pad_until_balanced clock_register_root $register_roots {expr {[mean_clock_arrival clk slow] - [latest_bank]}}

set mean [mean_clock_arrival clk slow]
set target [expr {$mean - $bank_insertion}]
puts [format "top registers: mean clk arrival %.1f ps; partition insertion %.1f ps; pin target %.1f ps" $mean $bank_insertion $target]
foreach bank $taps {
  set tap_input [[$block findInst clock_tap_$bank] findITerm A]
  pad_until_balanced clock_tap_$bank [list $tap_input] {expr {[clock_arrival $bank/clk] - $target}}
}
move_into_rows
detailed_placement
estimate_parasitics -placement

# AXI CLOCK
# axi_aclk is clk divided from the same source, and every crossing between
# them is timed, so its small tree is delayed at its root until its registers
# reach the mean arrival of clk.
set clk_mean [mean_clock_arrival clk slow]
set axi_port_net [[$block findBTerm axi_aclk] getNet]
set axi_sinks {}
foreach iterm [$axi_port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend axi_sinks $iterm
  }
}
pad_until_balanced axi_aclk_balance $axi_sinks {expr {[mean_clock_arrival axi_aclk slow] - $clk_mean}}
move_into_rows
detailed_placement
estimate_parasitics -placement

set mean [mean_clock_arrival clk slow]

foreach bank $taps {
  set pin_arrival [clock_arrival $bank/clk]
  puts [format "%s: clk pin %.1f ps, registers %+.1f ps from the top's mean" \
    $bank $pin_arrival [expr {$pin_arrival + $bank_insertion - $mean}]]
}
puts [format "axi_aclk registers: %+.1f ps from the mean arrival of clk" [expr {[mean_clock_arrival axi_aclk slow] - $mean}]]
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
# Setup is repaired at SS and hold at both corners. The margins cover the
# step from placement parasitics to the routed extraction.
set setup_margin 10
set hold_margin 10
repair_design -max_wire_length 150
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
