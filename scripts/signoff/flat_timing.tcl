set level $::env(LEVEL)
set mode $::env(MODE)
set bank_dir $::env(BANK_DIR)
source $bank_dir/platform.tcl

# LIBRARIES
define_corners slow fast
foreach lib [concat $WC_NLDM_LIB_FILES $ADDITIONAL_LIBS] {
  read_liberty -corner slow $lib
}
foreach lib [concat $BC_NLDM_LIB_FILES $ADDITIONAL_LIBS] {
  read_liberty -corner fast $lib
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
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(TOP_SPEF)
    for {set bank 0} {$bank < 8} {incr bank} {
      read_spef -name $corner -corner $corner -path u_bank$bank $bank_dir/6_final.spef
    }
  }
} else {
  link_design pr_bank
  foreach corner {slow fast} {
    read_spef -corner $corner $bank_dir/6_final.spef
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/pr_${level}_$mode.sdc
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  read_sdc $::env(EXTRA_SDC)
}
set_propagated_clock [all_clocks]

# PARASITICS
# Outputs that drive nothing (clock tree dummy loads, spare gates) have no parasitics, and
# only a driver with loads counts as unannotated. A report line or pin name that cannot be
# read counts as unannotated too.
set unannotated 0
foreach corner {slow fast} {
  sta::set_cmd_scene $corner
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
}
sta::set_cmd_scene slow
puts "UNANNOTATED $mode $unannotated"

# SLACK
puts "SLACK $mode slow setup [sta::worst_slack -max -scene slow]"
puts "SLACK $mode slow hold [sta::worst_slack -min -scene slow]"
puts "SLACK $mode fast hold [sta::worst_slack -min -scene fast]"
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay min -scenes {slow fast} -format end -group_path_count 5
puts "FLAT DONE"
