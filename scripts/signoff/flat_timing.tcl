set level $::env(LEVEL)
set mode $::env(MODE)
set bank_dir $::env(BANK_DIR)
source $bank_dir/platform.tcl

# LIBRARIES
# One corner a session, as sign-off times it: with both loaded, the port
# budgets' reference register is the one nearest the mean at both corners.
set corner $::env(CORNER)
define_corners $corner
set libraries [concat [expr {$corner eq "slow" ? $WC_NLDM_LIB_FILES : $BC_NLDM_LIB_FILES}] $ADDITIONAL_LIBS]
foreach lib $libraries {
  read_liberty -corner $corner $lib
}

# NETLISTS AND PARASITICS
# The partition's netlist stands in for each of its eight instances, each with its own
# copy of the partition's parasitics.
read_verilog $bank_dir/6_final.v
if {$level eq "engine"} {
  read_verilog $::env(TOP_NETLIST)
  link_design pr_engine
  # Each read_spef with -corner alone starts new parasitics for that corner and drops the
  # files read before it. The partitions are therefore added by -name to the set that the
  # top's read made, which takes the corner's name.
  read_spef -corner $corner $::env(TOP_SPEF)
  for {set bank 0} {$bank < 8} {incr bank} {
    read_spef -name $corner -corner $corner -path u_bank$bank $bank_dir/6_final.spef
  }
} else {
  link_design pr_bank
  read_spef -corner $corner $bank_dir/6_final.spef
}

# CONSTRAINTS
# The top's port budgets count from the mean clock arrival at its own
# registers, with the partitions as blocks. Flat, the partitions' registers
# would join that mean, so they are left out of the register list while the
# constraints are read.
set ::clock_tree_built 1
if {$level eq "engine"} {
  rename ::sta::all_registers ::sta::flat_all_registers
  proc ::sta::all_registers {args} {
    set kept {}
    foreach object [::sta::flat_all_registers {*}$args] {
      if {![string match {u_bank[0-7]/*} [get_full_name $object]]} {
        lappend kept $object
      }
    }
    return $kept
  }
}
read_sdc constraints/pr_${level}_$mode.sdc
if {$level eq "engine"} {
  rename ::sta::all_registers {}
  rename ::sta::flat_all_registers ::sta::all_registers
}
# With scan_en held at 1 on the clock gates' SE pins, OpenSTA passes no rising
# edge through an ICG and the registers behind one launch nothing. In the
# shift mode the enable is held at the scan flops' SE pins instead.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]
  if {[llength $enables] == 0} {
    error "no scan flop enable found for the shift mode"
  }
  set_case_analysis 1 $enables
  puts "shift mode: scan_en held at [llength $enables] scan flops"
}
foreach {key pin} [array get ::clock_arrival::chosen] {
  puts "port budgets of [lindex [split $key ,] 0] count from [lindex [split $key ,] 1]"
}
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  read_sdc $::env(EXTRA_SDC)
}
set_propagated_clock [all_clocks]

# PARASITICS
# Outputs that drive nothing (clock tree dummy loads, spare gates) have no parasitics, and
# only a driver with loads counts as unannotated. A report line or pin name that cannot be
# read counts as unannotated too.
set unannotated 0
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set reported 0
set drivers 0
foreach line [split $annotation "\n"] {
  if {$line eq "" || [regexp {^  \S+$} $line]} {
    continue
  }
  if {[regexp {^Found ([0-9]+) (partially )?unannotated drivers\.$} $line -> count]} {
    incr reported $count
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    incr unannotated
    puts "unreadable $corner: $line"
    continue
  }
  incr drivers
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  if {[llength $pin] != 1} {
    incr unannotated
    puts "unreadable $corner: $name"
    continue
  }
  set loaded 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_load] && ![$other is_hierarchical]} {
      set loaded 1
    }
  }
  $connected finish
  if {$loaded} {
    incr unannotated
    puts "unannotated $corner: $name"
  }
}
if {$drivers != $reported} {
  incr unannotated
  puts "unreadable $corner: $reported drivers reported, $drivers read"
}
puts "UNANNOTATED $mode $corner $unannotated"

# SLACK
if {$corner eq "slow"} {
  puts "SLACK $mode slow setup [sta::worst_slack -max]"
  report_checks -path_delay max -format end -group_path_count 5
}
puts "SLACK $mode $corner hold [sta::worst_slack -min]"
report_checks -path_delay min -format end -group_path_count 5

# CROSSINGS
# The worst paths from clk to axi_aclk and back, in the functional mode. The SDC declares
# both clocks from time 0 at their ports, so these slacks bound the offset between the two
# rising edges at the pins that the timing allows (Integration notes, Clocks and resets).
if {$level eq "engine" && $mode eq "func"} {
  set checks [expr {$corner eq "slow" ? {max min} : {min}}]
  foreach {from to} {clk axi_aclk axi_aclk clk} {
    foreach check $checks {
      set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $check \
          -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        puts "CROSSING $from $to $corner [expr {$check eq "max" ? "setup" : "hold"}] none"
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      puts "CROSSING $from $to $corner [expr {$check eq "max" ? "setup" : "hold"}] $slack\
          [get_full_name [get_property $path endpoint]]"
    }
  }
}
puts "FLAT DONE"
