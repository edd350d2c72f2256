source [file join [file dirname [info script]] top_setup.tcl]
read_db $::env(ENGINE_BUILD)/placed.odb
source $::env(SET_RC_TCL)
read_project_sdc
check_constrained
estimate_parasitics -placement
set block [ord::get_db_block]

proc worst_slack {args} {
  set slacks [lmap path [find_timing_paths -path_delay max {*}$args] {get_property $path slack}]
  if {[llength $slacks] == 0} {
    error "no timed path for $args"
  }
  return [format %.1f [tcl::mathfunc::min {*}$slacks]]
}

proc cells_matching {patterns} {
  set cells [get_cells -quiet $patterns]
  if {[llength $cells] == 0} {
    error "no cell matches $patterns"
  }
  return $cells
}

file mkdir $::env(ENGINE_BUILD)/reports
utl::teeFileBegin $::env(ENGINE_BUILD)/reports/placed.txt

# SUMMARY AT THE SLOW CORNER
set counts [dict create logic 0 physical 0 partitions 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts partitions
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
    dict incr counts physical
  } else {
    dict incr counts logic
  }
}
puts "cells: [dict get $counts logic] logic, [dict get $counts physical] taps and end caps, [dict get $counts partitions] partitions"
set thresholds [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE" && [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr thresholds $flavour
  }
}
set total [expr {[dict get $thresholds L] + [dict get $thresholds R] + [dict get $thresholds SL]}]
dict for {flavour count} $thresholds {
  puts [format "%sVT cells: %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $total}]]
}
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1

# TOP BANK MERGE LOOP
# Grant to next request through the buffer positions and the round-robin mask.
set merge_loop [cells_matching {u_road_merge/above_last* u_road_merge/head_position* u_road_merge/occupied* u_road_merge/live*}]
puts "merge loop worst slack: [worst_slack -from $merge_loop -to $merge_loop]"
report_checks -from $merge_loop -to $merge_loop -fields {slew cap fanout} -digits 1

# BANK ROADS INTO THE ARBITER
for {set bank 0} {$bank < 8} {incr bank} {
  puts "u_bank$bank road pins worst slack: [worst_slack -from [get_pins u_bank$bank/road_*]]"
}
report_checks -from [get_pins u_bank*/road_*] -fields {slew cap fanout} -digits 1
report_checks -to [get_pins u_bank*/road_credit] -fields {slew cap fanout} -digits 1

# NORTH EDGE PORTS
set north_inputs [get_ports {s_axi_* rst_n axi_aresetn scan_in*} -filter "direction == input"]
set north_outputs [get_ports {s_axi_* scan_out*} -filter "direction == output"]
puts "north inputs worst slack: [worst_slack -from $north_inputs]"
puts "north outputs worst slack: [worst_slack -to $north_outputs]"
report_checks -from $north_inputs -fields {slew cap fanout} -digits 1
report_checks -to $north_outputs -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

# ROUTING ESTIMATE
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose

utl::teeFileEnd
