source [file join [file dirname [info script]] top_stage_setup.tcl]
read_db $::env(ENGINE_BUILD)/final.odb
set ::clock_tree_built 1
read_project_sdc
set block [ord::get_db_block]
set mode [expr {[string match *shift* $::env(ENGINE_SDC)] ? "shift" : "func"}]

# SHIFT MODE CLOCK GATES
# With scan_en held at 1 on the clock gates' SE pins, OpenSTA passes no rising
# edge through an ICG, so the registers behind one launch nothing and run 25's
# shift report stopped with 3,153 scan inputs unconstrained. The enable is
# held at the scan flops' SE pins instead and left free at the gates, whose
# clock passes either way.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]
  if {[llength $enables] == 0} {
    error "no scan flop enable found for the shift mode"
  }
  set_case_analysis 1 $enables
  puts "shift mode: scan_en held at the SE pins of [llength $enables] scan flops"
}

# EXTRACTION
set spef $::env(ENGINE_BUILD)/final.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# With the enable free at the clock gates, their SE pins are gating checks on
# a static input and have no constraint, and scan_en has no input delay. They
# are the only items let through in the shift mode; any other stops the report.
if {$mode eq "shift"} {
  utl::teeStringBegin
  set constrained [check_setup -verbose]
  set messages [utl::teeStringEnd]
  if {!$constrained} {
    set section ""
    foreach line [split $messages "\n"] {
      if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> section]} {
        continue
      }
      if {[regexp {^\s+(\S+)$} $line -> name]} {
        if {[regexp {^input ports? missing set_input_delay$} $section] && $name eq "scan_en"} {
          continue
        }
        if {$section eq "unconstrained endpoints" && ($name eq "scan_en" || [regexp {u_icg/SE$} $name])} {
          continue
        }
        error "check_setup in the shift mode: $section: $name"
      }
      if {[string trim $line] ne ""} {
        error "check_setup in the shift mode: unparsed line '$line'"
      }
    }
  }
} else {
  check_constrained
}

proc worst_slack {corner side args} {
  set slacks [lmap path [find_timing_paths -path_delay $side -scenes $corner {*}$args] {get_property $path slack}]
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
utl::teeFileBegin $::env(ENGINE_BUILD)/reports/final_$mode.txt

# SUMMARY
set counts [dict create logic 0 physical 0 partitions 0]
set thresholds [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts partitions
  } elseif {[$master getType] ne "CORE"} {
    dict incr counts physical
  } else {
    dict incr counts logic
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr thresholds $flavour
    }
  }
}
puts "mode $mode"
puts "cells: [dict get $counts logic] logic, [dict get $counts physical] taps, end caps and fillers, [dict get $counts partitions] partitions"
set total [expr {[dict get $thresholds L] + [dict get $thresholds R] + [dict get $thresholds SL]}]
dict for {flavour count} $thresholds {
  puts [format "%sVT cells: %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $total}]]
}
report_design_area

# SLACK BY CORNER
foreach corner {slow fast} {
  puts "$corner setup worst slack: [worst_slack $corner max]"
  puts "$corner hold worst slack: [worst_slack $corner min]"
}
report_tns -digits 1
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5
}
report_checks -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1

# CLOCKS
# Each partition's registers sit at its pin's arrival plus the insertion delay
# of its slow view, to be compared with the mean arrival at the top's registers.
report_clock_skew
set mean [mean_clock_arrival clk slow]
set insertion [bank_insertion]
puts [format "top registers: mean clk arrival %.1f ps at SS; partition insertion %.1f ps" $mean $insertion]
for {set bank 0} {$bank < 8} {incr bank} {
  set arrival [clock_arrival u_bank$bank/clk]
  puts [format "u_bank%d: clk pin %.1f ps, registers %+.1f ps from the top's mean" $bank $arrival [expr {$arrival + $insertion - $mean}]]
}

# TOP BANK MERGE LOOP
set merge_loop [cells_matching {u_road_merge/above_last* u_road_merge/head_position* u_road_merge/occupied* u_road_merge/live*}]
puts "merge loop worst slack: [worst_slack slow max -from $merge_loop -to $merge_loop]"
report_checks -scenes slow -from $merge_loop -to $merge_loop -fields {slew cap fanout} -digits 1

# BANK ROADS INTO THE ARBITER
for {set bank 0} {$bank < 8} {incr bank} {
  puts "u_bank$bank road pins worst slack: setup [worst_slack slow max -from [get_pins u_bank$bank/road_*]], hold [worst_slack fast min -from [get_pins u_bank$bank/road_*]]"
}
report_checks -scenes slow -from [get_pins u_bank*/road_*] -fields {slew cap fanout} -digits 1
report_checks -scenes slow -to [get_pins u_bank*/road_credit] -fields {slew cap fanout} -digits 1

# NORTH EDGE PORTS
set north_inputs [get_ports {s_axi_* rst_n axi_aresetn scan_in*} -filter "direction == input"]
set north_outputs [get_ports {s_axi_* scan_out*} -filter "direction == output"]
puts "north inputs worst slack: setup [worst_slack slow max -from $north_inputs], hold [worst_slack fast min -from $north_inputs]"
puts "north outputs worst slack: setup [worst_slack slow max -to $north_outputs], hold [worst_slack fast min -to $north_outputs]"
report_checks -scenes slow -from $north_inputs -fields {slew cap fanout} -digits 1
report_checks -scenes slow -to $north_outputs -fields {slew cap fanout} -digits 1

# NORTH EDGE SLEW
# The north ports reach their registers at the spine through about 173 um of
# wire. Every pin on those nets, up to the first register, is listed with its
# worst slew over both corners.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc north_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]/[[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      lappend pins $name
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pins [$inst getName]/Y {*}[north_pins [$output getNet]]
        }
      }
    }
  }
  return $pins
}

set worst_north_slew 0
foreach port [concat $north_inputs $north_outputs] {
  set bterm [$block findBTerm [get_name $port]]
  set net [$bterm getNet]
  if {[get_property $port direction] eq "output"} {
    set driver [net_driver $net]
    while {$driver ne "" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
      set driver [net_driver $net]
    }
  }
  foreach name [north_pins $net] {
    set pin [get_pins $name]
    set slew [get_property $pin slew_max]
    set worst_north_slew [expr {max($worst_north_slew, $slew)}]
    puts [format "north slew %-16s %-60s %6.1f ps" [get_name $port] $name $slew]
  }
}
puts [format "north-edge nets worst slew: %.1f ps" $worst_north_slew]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

utl::teeFileEnd
