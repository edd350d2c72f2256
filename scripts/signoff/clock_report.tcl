set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "bank"}]
set bank_dir [expr {[info exists ::env(BANK_DIR)] ? $::env(BANK_DIR) : "build/pr_bank"}]
set engine_dir [expr {[info exists ::env(ENGINE_DIR)] ? $::env(ENGINE_DIR) : "build/pr_engine"}]
if {$level eq "engine"} {
  set db [expr {[info exists ::env(DB)] ? $::env(DB) : "$engine_dir/final.odb"}]
} else {
  set db [expr {[info exists ::env(DB)] ? $::env(DB) : "$bank_dir/6_final.odb"}]
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "[file rootname $db].spef"}]
set utilization_limit 70
set leaf_limit 64
set problems {}

proc fail {message} {
  puts "FAIL clock_report $::level: $message"
  exit 1
}

if {![file exists $db]} {
  fail "no database $db"
}
read_db $db
set block [ord::get_db_block]

# UTILIZATION
# At the top the partitions fill most of the core, and report_design_area counts them as
# placed cells (80% on run 19). There the figure is the top's own cells, fillers left out,
# over its rows.
if {$level eq "engine"} {
  set cell_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set row_area 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  }
  if {$row_area == 0} {
    fail "no rows in $db"
  }
  set utilization [format %.1f [expr {100.0 * $cell_area / $row_area}]]
} else {
  utl::teeStringBegin
  report_design_area
  if {![regexp {(\d+(\.\d+)?)% utilization} [utl::teeStringEnd] -> utilization]} {
    fail "report_design_area gave no utilization"
  }
}
if {$utilization > $utilization_limit} {
  lappend problems "utilization $utilization% above $utilization_limit%"
}

# TIMING SETUP AT THE SLOW CORNER
source $bank_dir/platform.tcl
foreach lib [concat $WC_NLDM_LIB_FILES $ADDITIONAL_LIBS] {
  read_liberty $lib
}
if {$level eq "engine"} {
  read_liberty $bank_dir/views/pr_bank_slow.lib
}
set ::clock_tree_built 1
read_sdc constraints/pr_${level}_func.sdc
set_propagated_clock [all_clocks]

# ROUTING AND PARASITICS
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  lappend problems "no routed net"
}
if {[file exists $spef]} {
  read_spef $spef
} else {
  lappend problems "no parasitics ($spef)"
}

# CLOCK TREE
# A register clock net with more than $leaf_limit sinks means that no tree was built there.
set rows {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [all_registers -clock $name -edge_triggered -clock_pins]
  if {[llength $pins] == 0} {
    continue
  }
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set leaf 0
  foreach net [get_nets -of_objects $pins] {
    set leaf [expr {max($leaf, [llength [get_pins -of_objects $net -filter "direction == input"]])}]
  }
  if {$leaf > $leaf_limit} {
    lappend problems "no tree on $name: a register clock net has $leaf sinks"
  }
  set minimum [tcl::mathfunc::min {*}$arrivals]
  set maximum [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lappend rows [format "%-9s %9d %9.1f %9.1f %9.1f %9.1f %9d" $name [llength $pins] $minimum $mean $maximum \
    [expr {$maximum - $minimum}] $leaf]
}

# REPORT
puts "clock_report $level: [file tail $db], slow corner, propagated clocks, late arrival at register clock pins (ps)"
puts [format "%-9s %9s %9s %9s %9s %9s %9s" clock registers min mean max skew "leaf max"]
puts [join $rows "\n"]
puts "utilization $utilization% (limit $utilization_limit%)"
if {[llength $rows] == 0} {
  lappend problems "no register is clocked"
}
if {[llength $problems] > 0} {
  fail "[join $problems {, }]"
}
puts "PASS clock_report $level: utilization $utilization%, built tree on [join [lmap clock [all_clocks] {get_name $clock}] {, }], routed and extracted"
