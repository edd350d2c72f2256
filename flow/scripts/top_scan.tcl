source [file join [file dirname [info script]] top_setup.tcl]
read_db $::env(ENGINE_BUILD)/place_global.odb
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock port behind a register, through buffers and clock gates.
proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  set output [driver $net]
  if {$output eq "NULL"} {
    return ""
  }
  set inst [$output getInst]
  foreach pin {CLK A} {
    set input [$inst findITerm $pin]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      return [clock_port [$input getNet]]
    }
  }
  return ""
}

proc sinks {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# A port net that ends up without loads loses its buffers and tie cell.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [sinks $net] == 0} {
    set output [driver $net]
    if {$output eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$output getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|TIE)} $master]} {
      return
    }
    set input [$inst findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# The first net behind a chain of buffers
proc source_net {net} {
  while {$net ne "NULL"} {
    set output [driver $net]
    if {$output eq "NULL"} {
      return $net
    }
    set inst [$output getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

proc tied {net} {
  while {$net ne "NULL"} {
    set output [driver $net]
    if {$output eq "NULL"} {
      return 1
    }
    set master [[[$output getInst] getMaster] getName]
    if {[string match TIE* $master]} {
      return 1
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set net [[[$output getInst] findITerm A] getNet]
  }
  return 1
}

# SCAN FLOPS BY CLOCK
set core_flops {}
set axi_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  switch $clock {
    clk { lappend core_flops [list $inst [centre $inst]] }
    axi_aclk { lappend axi_flops [list $inst [centre $inst]] }
    default { error "[$inst getName] is clocked from '$clock'" }
  }
}

# CHAINS 0 TO 15
# Chain j enters bank j/2 at its partition chain 2(j mod 2). The core flops
# are shared out evenly among the banks by distance to each bank's scan pins,
# and each bank's share is split west and east between its two chains. The
# top's flops come first on a chain: the scan_in port then feeds a register
# at the spine, which reaches the partition over a whole cycle, where a direct
# wire to the far partitions' first chain flops did not fit.
set anchors {}
for {set bank 0} {$bank < 8} {incr bank} {
  set inst [$block findInst u_bank$bank]
  set points {}
  foreach pin {1 3} {
    lassign [[$inst findITerm "scan_out\[$pin\]"] getAvgXY] found x y
    lappend points [list $x $y]
  }
  lappend anchors [list \
    [expr {([lindex $points 0 0] + [lindex $points 1 0]) / 2}] \
    [expr {([lindex $points 0 1] + [lindex $points 1 1]) / 2}]]
}
set pairs {}
foreach entry $core_flops {
  for {set bank 0} {$bank < 8} {incr bank} {
    lappend pairs [list [distance [lindex $entry 1] [lindex $anchors $bank]] $bank $entry]
  }
}
set capacity [expr {([llength $core_flops] + 7) / 8}]
set share [lrepeat 8 {}]
set placed {}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair length bank entry
  set name [[lindex $entry 0] getName]
  if {[dict exists $placed $name] || [llength [lindex $share $bank]] >= $capacity} {
    continue
  }
  dict set placed $name 1
  lset share $bank end+1 $entry
}

set chains {}
for {set bank 0} {$bank < 8} {incr bank} {
  set members [lsort -integer -index {1 0} [lindex $share $bank]]
  set half [expr {[llength $members] / 2}]
  dict set chains [expr {2 * $bank}] [lrange $members 0 [expr {$half - 1}]]
  dict set chains [expr {2 * $bank + 1}] [lrange $members $half end]
}
dict set chains 16 $axi_flops

# STITCHING
# Each chain is ordered nearest first from the net that feeds it, and its last
# flop drives the chain's scan_out port.
set listing [open $::env(ENGINE_BUILD)/scan_chains.txt w]
dict for {chain members} $chains {
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set feed [$in_port getNet]
  if {$feed eq "NULL"} {
    set feed [odb::dbNet_create $block scan_in_$chain]
    $in_port connect $feed
  }
  lassign [$in_port getFirstPinLocation] found x y
  set here [list $x $y]

  set bank_input NULL
  if {$chain < 16} {
    set bank [$block findInst "u_bank[expr {$chain / 2}]"]
    set bank_input [$bank findITerm "scan_in\[[expr {2 * ($chain % 2)}]\]"]
    if {[source_net [$bank_input getNet]] ne $feed} {
      error "scan_in\[$chain\] does not drive its partition chain"
    }
  }

  set order {}
  while {[llength $members] > 0} {
    set best 0
    set best_length -1
    for {set i 0} {$i < [llength $members]} {incr i} {
      set length [distance $here [lindex $members $i 1]]
      if {$best_length < 0 || $length < $best_length} {
        set best $i
        set best_length $length
      }
    }
    lappend order [lindex $members $best 0]
    set here [lindex $members $best 1]
    set members [lreplace $members $best $best]
  }

  if {[llength $order] == 0} {
    puts "chain $chain: no top flops"
    continue
  }
  if {$chain < 16} {
    set old [$bank_input getNet]
    $bank_input disconnect
    if {$old ne $feed} {
      remove_dead_drivers $old
    }
  } elseif {[$out_port getNet] ne "NULL"} {
    set old [$out_port getNet]
    $out_port disconnect
    remove_dead_drivers $old
  }
  foreach flop $order {
    [$flop findITerm SI] connect $feed
    set output [$flop findITerm QN]
    set feed [$output getNet]
    if {$feed eq "NULL"} {
      set feed [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $feed
    }
    puts $listing "$chain [$flop getName]"
  }
  if {$chain < 16} {
    $bank_input connect $feed
  } else {
    $out_port connect $feed
  }
  puts "chain $chain: [llength $order] top flops"
}
close $listing

write_db $::env(ENGINE_BUILD)/scan.odb
