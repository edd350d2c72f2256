source flow/pr_bank/settings.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc box_of {object} {
    return [rect_of [$object getBBox]]
}

proc rect_of {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}]
}

set core [rect_of [$block getCoreArea]]
lassign $core core_left core_bottom core_right core_top
set die [rect_of [$block getDieArea]]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

# MACROS

set macros {}
set index_macros {}
set bitmap_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    switch [[$inst getMaster] getName] {
        fakeram_256x128 { lappend index_macros $inst }
        fakeregfile_128x64 { lappend bitmap_macros $inst }
        default { fail "macro [$inst getName] is a [[$inst getMaster] getName]" }
    }
    if {[$inst getOrient] ni $macro_orientations} {
        fail "macro [$inst getName] has orientation [$inst getOrient], allowed are $macro_orientations"
    }
    if {![$inst isPlaced]} {
        fail "macro [$inst getName] is not placed"
    }
    lassign [box_of $inst] x0 y0 x1 y1
    if {$x0 < $core_left || $y0 < $core_bottom || $x1 > $core_right || $y1 > $core_top} {
        fail "macro [$inst getName] lies outside the core"
    }
}
if {[llength $index_macros] != $columns || [llength $bitmap_macros] > $columns || [llength $bitmap_macros] == 0} {
    fail "expected $columns index and up to $columns bitmap SRAMs, found [llength $index_macros] and [llength $bitmap_macros]"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        if {[overlap [box_of [lindex $macros $i]] [box_of [lindex $macros $j]]] > 0} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# Each bitmap SRAM sits below an index SRAM in the same column.
foreach bitmap $bitmap_macros {
    lassign [box_of $bitmap] bx0 by0 bx1 by1
    set above 0
    foreach index $index_macros {
        lassign [box_of $index] ix0 iy0 ix1 iy1
        if {$ix0 < $bx1 && $bx0 < $ix1 && $iy0 >= $by1} {
            incr above
        }
    }
    if {$above != 1} {
        fail "bitmap SRAM [$bitmap getName] has $above index SRAMs above it in its column"
    }
}

# KEEP-OUTS

set keep_outs {}
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    lappend keep_outs [list [expr {$x0 - $macro_halo_x + 0.001}] [expr {$y0 - $macro_halo_y + 0.001}] \
        [expr {$x1 + $macro_halo_x - 0.001}] [expr {$y1 + $macro_halo_y - 0.001}]]
}
set cell_area 0.0
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {![$inst isPlaced]} {
        fail "cell [$inst getName] is not placed"
        continue
    }
    set cell_box [box_of $inst]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    foreach keep_out $keep_outs {
        if {[overlap $cell_box $keep_out] > 0} {
            incr intruders
            if {$intruders <= 10} {
                fail "cell [$inst getName] lies in the keep-out of a macro"
            }
        }
    }
}
if {$intruders > 10} {
    fail "[expr {$intruders - 10}] more cells lie in macro keep-outs"
}

# UTILIZATION

set macro_area 0.0
foreach inst $macros {
    set macro_area [expr {$macro_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    fail [format "utilization %.1f%% is more than %.1f points from %.1f%%" $utilization $utilization_tolerance $utilization_target]
}

# Slot regions lie below the index SRAMs. Their cells must leave room for the ECO.
set index_bottom $core_top
foreach inst $index_macros {
    set index_bottom [expr {min($index_bottom, [lindex [box_of $inst] 1])}]
}
set column_pitch [expr {($core_right - $core_left) / $columns}]
for {set k 0} {$k < $columns} {incr k} {
    set region [list [expr {$core_left + $k * $column_pitch}] $core_bottom \
        [expr {$core_left + ($k + 1) * $column_pitch}] [expr {$index_bottom - $macro_halo_y}]]
    set free [overlap $region $region]
    foreach keep_out $keep_outs {
        set free [expr {$free - [overlap $region $keep_out]}]
    }
    set used 0.0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            set used [expr {$used + [overlap $region [box_of $inst]]}]
        }
    }
    set density [expr {$used / $free}]
    puts [format "slot region %d density %.1f%%" $k [expr {100.0 * $density}]]
    if {$density >= $slot_density_limit} {
        fail [format "slot region %d density %.1f%% is not below %.0f%%" $k [expr {100.0 * $density}] [expr {100.0 * $slot_density_limit}]]
    }
}

# PINS

set tech [[ord::get_db] getTech]
set file [open signoff/pr_bank.limits.toml]
set limits [read $file]
close $file
if {![regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> top_layer]} {
    fail "signoff/pr_bank.limits.toml gives no routing top layer"
    set top_layer $max_routing_layer
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

lassign $die die_left die_bottom die_right die_top
foreach bterm [$block getBTerms] {
    set kind [$bterm getSigType]
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                fail "pin [$bterm getName] is on $layer, above $top_layer"
            }
            if {$kind in {POWER GROUND}} {
                if {$layer ne $supply_layer} {
                    fail "supply pin [$bterm getName] is on $layer, not $supply_layer"
                }
                continue
            }
            if {$layer ne $pin_layer} {
                fail "pin [$bterm getName] is on $layer, not $pin_layer"
            }
            if {abs([microns [$shape yMax]] - $die_top) > 0.001} {
                fail "pin [$bterm getName] is not on the $pin_edge edge"
            }
        }
    }
    if {$kind ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        fail "pin [$bterm getName] is not placed"
    }
}

# PORT REGISTERS

# Every functional port is registered within the distance that the top's budget assumes. An
# input may pass a reset gate on the way, an output only repeaters.
proc port_registers {bterm} {
    set registers {}
    set nets [list [$bterm getNet]]
    for {set level 0} {$level < 6} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set input [expr {[$bterm getIoType] eq "INPUT"}]
                if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                    continue
                }
                if {[string match SDFH* [$master getName]]} {
                    lappend registers $inst
                    continue
                }
                if {[$master isSequential] || [$master isBlock] || (!$input && ![is_repeater $inst])} {
                    continue
                }
                foreach other [$inst getITerms] {
                    set onward [expr {$input ? [$other isOutputSignal] : [$other isInputSignal]}]
                    if {$onward && [$other getNet] ne "NULL"} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $registers
}

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || $name eq "clk" || [string match scan_* $name]} {
        continue
    }
    set registers [port_registers $bterm]
    if {![llength $registers]} {
        fail "port $name is not registered"
        continue
    }
    lassign [box_of [lindex [$bterm getBPins] 0]] px0 py0 px1 py1
    foreach register $registers {
        lassign [box_of $register] rx0 ry0 rx1 ry1
        set distance [expr {abs(($rx0 + $rx1 - $px0 - $px1) / 2) + abs(($ry0 + $ry1 - $py0 - $py1) / 2)}]
        if {$distance > $port_register_distance} {
            fail [format "port %s is registered %.1f um from its pin at [%s]" $name $distance [$register getName]]
        }
    }
}

# ROUTING LAYERS

if {[[$tech findLayer $max_routing_layer] getRoutingLevel] > $top_level} {
    fail "the flow routes up to $max_routing_layer, above $top_layer"
}
if {[$block getMaxRoutingLayer] > $top_level} {
    fail "the database allows routing up to level [$block getMaxRoutingLayer], above $top_layer"
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                fail "supply net [$net getName] has wires on [$layer getName], above $top_layer"
                break
            }
        }
    }
}

# SCAN CHAINS

# A chain is followed from its scan_in port through every SI pin to its scan_out port. Buffers
# and inverters that repair inserted on the way are passed through.

proc next_loads {net} {
    set loads {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                lappend loads $iterm
            }
        }
        foreach bterm [$current getBTerms] {
            lappend loads $bterm
        }
    }
    return $loads
}

# The clock of a flop is the port that its CLK pin reaches back through repeaters and clock gates.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[is_repeater $driver]} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                }
            }
        } else {
            return ""
        }
    }
    return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] ""
    }
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match SDFH* [[$inst getMaster] getName]] && ![string match ICG* [[$inst getMaster] getName]]} {
        fail "register [$inst getName] ([[$inst getMaster] getName]) is not a scan flop"
    }
}

set scan_in_width [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
if {$scan_in_width != $scan_chains} {
    fail "the flow stitches $scan_chains chains, the bank has $scan_in_width scan inputs"
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    set length 0
    set clocks {}
    set end ""
    while {$net ne "NULL" && $net ne ""} {
        set scan_inputs {}
        foreach load [next_loads $net] {
            if {[string match *dbBTerm* $load]} {
                if {[$load getName] eq "scan_out\[$chain\]"} {
                    set end [$load getName]
                }
            } elseif {[[$load getMTerm] getName] eq "SI"} {
                lappend scan_inputs $load
            }
        }
        if {$end ne "" || [llength $scan_inputs] == 0} {
            break
        }
        if {[llength $scan_inputs] > 1} {
            fail "chain $chain forks at net [$net getName]"
            break
        }
        set flop [[lindex $scan_inputs 0] getInst]
        if {![dict exists $scan_flops [$flop getName]]} {
            fail "chain $chain passes [$flop getName], which is no scan flop"
            break
        }
        if {[dict get $scan_flops [$flop getName]] ne ""} {
            fail "chain $chain passes [$flop getName] again"
            break
        }
        dict set scan_flops [$flop getName] $chain
        dict set clocks [clock_root $flop] 1
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    if {$end eq ""} {
        fail "chain $chain does not reach scan_out\[$chain\]"
    }
    if {[dict size $clocks] != 1 || [dict keys $clocks] eq ""} {
        fail "chain $chain mixes or loses clocks: [dict keys $clocks]"
    }
    puts "scan chain $chain: $length flops, clock [dict keys $clocks]"
}
set unchained [llength [lsearch -all -exact [dict values $scan_flops] ""]]
if {$unchained} {
    fail "$unchained scan flops are on no chain"
}

if {$failures} {
    utl::error FLW 90 "$failures floorplan checks failed"
}
puts "floorplan check passed"
