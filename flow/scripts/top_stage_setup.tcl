source [file join [file dirname [info script]] top_setup.tcl]

# CORNERS
# Setup is repaired and reported at SS and hold at both SS and FF, so the fast
# Liberty of the cells and of the partition is read next to the slow one.
set fast_libraries [concat $::env(BC_NLDM_LIB_FILES) [string map {_slow.lib _fast.lib} $::env(ADDITIONAL_LIBS)]]
foreach lib $fast_libraries {
  read_liberty $lib
}
# The partition's routed views come with a second view a corner whose
# clk-to-output arcs are the earliest paths out (flow/scripts/view_min.tcl).
# Each scene reads it as its minimum library, so that hold sees the early path
# and setup the late one. The placed and post-tree views have none.
set min_views {}
foreach corner {slow fast} {
  set late [expr {$corner eq "slow" ? $::env(ADDITIONAL_LIBS) : [string map {_slow.lib _fast.lib} $::env(ADDITIONAL_LIBS)]}]
  set early [file rootname $late]_min.lib
  if {[file exists $early]} {
    read_liberty $early
    lappend min_views $corner $late $early
  }
}
if {[llength $min_views] == 0} {
  define_scene slow -mode default -liberty $::env(LIB_FILES)
  define_scene fast -mode default -liberty $fast_libraries
} elseif {[llength $min_views] == 6} {
  set libraries(slow) $::env(LIB_FILES)
  set libraries(fast) $fast_libraries
  foreach {corner late early} $min_views {
    define_scene $corner -mode default -liberty_max $libraries($corner) \
      -liberty_min [string map [list $late $early] $libraries($corner)]
  }
  puts "partition views with earliest clk-to-output arcs: [join [lmap {c l e} $min_views {set e}] {, }]"
} else {
  error "an earliest clk-to-output view for one corner only: $min_views"
}

# ROW AREAS
# Only the spine and the two end zones have rows. A cell that a repair or the
# tree builder puts over a channel or a partition goes to the nearest point of
# a row area before legalization, which then takes seconds instead of minutes.
proc row_areas {} {
  set areas {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set key [list [$box xMin] [$box xMax]]
    if {[dict exists $areas $key]} {
      lassign [dict get $areas $key] low high
      dict set areas $key [list [expr {min($low, [$box yMin])}] [expr {max($high, [$box yMax])}]]
    } else {
      dict set areas $key [list [$box yMin] [$box yMax]]
    }
  }
  return $areas
}

proc move_into_rows {} {
  set areas [row_areas]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best_length -1
    dict for {span heights} $areas {
      set area_x [expr {min(max($x, [lindex $span 0]), [lindex $span 1])}]
      set area_y [expr {min(max($y, [lindex $heights 0]), [lindex $heights 1])}]
      set length [expr {abs($area_x - $x) + abs($area_y - $y)}]
      if {$best_length < 0 || $length < $best_length} {
        set best_length $length
        set best [list $area_x $area_y]
      }
    }
    if {$best_length > 0} {
      lassign $best area_x area_y
      $inst setLocation [expr {$area_x - [$box getDX] / 2}] [expr {$area_y - [$box getDY] / 2}]
      incr moved
    }
  }
  puts "cells moved into the row areas: $moved"
}

# CLOCK ARRIVALS
# The latest rising arrival of a clock (clk unless named) at a pin at a corner (SS unless
# named). The search is brought up to
# date first, since the tree is edited between queries.
proc clock_arrival {pin {clock clk} {corner slow}} {
  sta::worst_slack_cmd max
  set latest ""
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
      set time [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

# The mean clk arrival at the partition's port registers at a corner, which its
# views' arcs contain and the top's registers are balanced against. The
# partition's flow writes it beside each view (port_latency.tcl).
proc bank_insertion {{corner slow}} {
  set file "[file rootname [string map [list _slow.lib _$corner.lib] [lindex $::env(ADDITIONAL_LIBS) 0]]]_clock.tcl"
  if {![file exists $file]} {
    error "no port-register latency beside the partition's $corner view ($file)"
  }
  source $file
  return $bank_port_latency
}

# FLOW MARGIN ON THE CORE RESET INTO THE AXI CLOCK
# The port budgets count from the register nearest the mean clock arrival
# (at_mean_arrival). With both corners loaded, as here, that register is the
# one nearest the mean at SS and FF together; sign-off loads one corner at a
# time and takes the one nearest the SS mean. In run 25 that put rst_n's
# budget 20.3 ps later at sign-off than here, and its paths into the AXI
# slave's clock gates, met here by +4.7 ps, missed by 15.7 ps. The stages
# after the tree repair the clk to axi_aclk paths with 20 ps more
# uncertainty than the constraints give. The final reports do not use it, nor
# the partition port margin of the flow's own constraints, read here too.
proc add_flow_margins {} {
  set_clock_uncertainty -setup 45 -from [get_clocks clk] -to [get_clocks axi_aclk]
  utl::teeStringBegin
  read_sdc constraints/pr_engine_flow.sdc
  set messages [utl::teeStringEnd]
  if {[regexp {\[(WARNING|ERROR) STA-\d+\][^\n]*} $messages line]} {
    error "flow constraints do not read cleanly: $line"
  }
}
