# Procedures of the routed timing ECO (top_eco.tcl, top_eco_shift.tcl): threshold-voltage
# swaps on the cells of failing paths. Each session sets $swaps, the list of swaps made.

proc flavour_of {inst} {
  if {[regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> base flavour]} {
    return [list $base $flavour]
  }
  return {}
}

# The swap goes through the database, which hands it to the timer as an equal
# cell: the nets keep their extracted parasitics. (The resizer's replace_cell
# drops them, and the nets then time as ideal wires.)
proc swap_to {inst flavour} {
  lassign [flavour_of $inst] base
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  return 1
}

# The timer's cell for a database instance. The database keeps the brackets
# of register names escaped, as a pattern needs them.
proc sta_cell {inst} {
  return [get_cells [$inst getName]]
}

# The data cells of a path: its clock network, the partitions and fixed
# cells are left alone. For hold, the register that launches the path counts
# too: a slower one gives a later clock-to-output.
proc path_cells {path {with_launch 0}} {
  set insts {}
  set points [get_property $path points]
  if {$with_launch} {
    set pin [get_property [lindex $points 0] pin]
    if {![get_property $pin is_port]} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend insts $inst
      }
    }
  }
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    if {[[$inst getMaster] getType] ne "CORE" || [llength [flavour_of $inst]] == 0} {
      continue
    }
    if {[string match SDFH* [[$inst getMaster] getName]] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net_type ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net_type [[$iterm getNet] getSigType]
      }
    }
    if {$net_type eq "CLOCK"} {
      continue
    }
    lappend insts $inst
  }
  return [lsort -unique $insts]
}


# The worst slack of a search's paths. A search gives one path for each path
# group (clk, axi_aclk, gated clocks), and the first is not always the worst.
proc worst_slack_of {paths} {
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# The worst slack of the paths of one side through a cell, at one corner. For
# a register: the paths it launches and those it captures.
proc slack_through {inst side corner} {
  set cell [sta_cell $inst]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set launch {}
    set capture {}
    foreach pin [get_pins -of_objects $cell] {
      set port [get_property $pin lib_pin_name]
      if {$port eq "CLK"} {
        lappend launch $pin
      } elseif {$port in {D SI}} {
        lappend capture $pin
      }
    }
    set groups [list [list -from $launch] [list -to $capture]]
  } else {
    set groups [list [list -through [get_pins -of_objects $cell]]]
  }
  set worst 1e9
  foreach group $groups {
    set worst [expr {min($worst, [worst_slack_of [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 {*}$group]])}]
  }
  return $worst
}

# A swap clears the parasitics of the cell's nets in the timer, which then time
# as ideal wires, so the SPEF is read again after each batch of swaps.
# The session's own extraction is read again: route.spef in the routed ECO,
# eco.spef in the shift rounds, which also carries the ECO's new nets.
proc refresh_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::parasitics
  }
}

# One round: the cells on the worst paths of the endpoints below the margin at
# a corner move one flavour along the list. Then every moved cell that takes a
# path of the other side below its margin goes back. The path objects go stale
# at the first swap, so the cells are listed first.
proc swap_round {side corner margin order other_side other_corner other_margin reason} {
  global swaps
  set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 500 \
    -endpoint_path_count 1 -slack_max $margin]
  set with_launch [expr {$side eq "min"}]
  set candidates [lsort -unique [concat {*}[lmap path $paths {path_cells $path $with_launch}]]]
  set moved {}
  foreach inst $candidates {
    lassign [flavour_of $inst] base flavour
    set index [lsearch -exact $order $flavour]
    if {$index < 0 || $index == [llength $order] - 1} {
      continue
    }
    if {[swap_to $inst [lindex $order [expr {$index + 1}]]]} {
      lappend moved [list $inst $flavour]
    }
  }
  refresh_parasitics
  set undone {}
  foreach move $moved {
    lassign $move inst flavour
    if {[slack_through $inst $other_side $other_corner] < $other_margin} {
      lappend undone $move
    } else {
      lappend swaps [list [$inst getName] $flavour [lindex [flavour_of $inst] 1] $reason]
    }
  }
  foreach move $undone {
    swap_to {*}$move
  }
  if {[llength $undone]} {
    refresh_parasitics
  }
  return [list [llength $paths] [expr {[llength $moved] - [llength $undone]}]]
}
