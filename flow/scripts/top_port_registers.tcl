# PORT REGISTERS
# Shared by the delay lines (top_eco_ports.tcl) and the hold stage
# (top_eco_hold.tcl), which leaves the port registers' clocks to the lines.
# Needs port_cone.tcl and the constraints read.

# Port registers as top_eco.tcl finds them: on timing paths from the inputs
# and to the outputs, and through the port cones. Keyed by clock pin name:
# {clock {corner arrival ...} sta_pin}.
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
  return $found
}

# Offset in ps from the clock's mean at each corner, as the timer has it now.
proc pin_offsets {pin clock means} {
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set corners [dict get [::clock_arrival::at_vertex $vertex rise] $clock]
  set offsets {}
  dict for {corner time} $corners {
    dict set offsets $corner [expr {($time - [dict get $means $clock $corner]) * 1e12}]
  }
  return $offsets
}
