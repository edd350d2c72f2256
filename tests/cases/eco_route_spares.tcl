# Trial change for flow/scripts/eco_route.tcl: 21 spare gates of slot 3 wired into a chain whose last output drives
# nothing, each side input on the output net of the nearest logic cell, and one scan flop on
# the nearest flop's clock leaf. The partition's outputs keep their function.
set block [ord::get_db_block]
set db [ord::get_db]
set slot 3

# SPARES IN THE CHAIN

set chain {}
for {set row 0} {$row < 17 && [llength $chain] < 21} {incr row} {
    foreach kind {NAND2 NOR2 AOI21} {
        set inst [$block findInst "spare_slot${slot}_${kind}_$row"]
        if {$inst ne "NULL" && [llength $chain] < 21} {
            lappend chain $inst
        }
    }
}

# CANDIDATE NETS

# Output nets of ordinary logic cells, without clock pins, ties, spares or scan enable, and with
# at least 100 ps of setup slack on the run's own extraction, since a new load costs a few ps.
set ::clock_tree_built 1
source flow/scripts/constraints.tcl
foreach corner $corners {
    read_spef -corner $corner $::env(BANK_DIR)/6_final.spef
}
set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
        continue
    }
    if {[regexp {^(TIE|TAP|DECAP|FILL|BUF|CKINV|ICG|SDF|DFF|DHL)} [$master getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 6} {
            continue
        }
        set clocked 0
        foreach load [$net getITerms] {
            if {[[$load getMTerm] getSigType] eq "CLOCK" || [[$load getMTerm] getName] in {SE CLK}} {
                set clocked 1
            }
        }
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "" || [get_property $pin slack_max] < 100.0} {
            continue
        }
        if {!$clocked && [llength [$net getBTerms]] == 0} {
            lappend candidates [list {*}[$inst getLocation] $net]
        }
    }
}

proc nearest_net {x y used} {
    global candidates
    set best ""
    set best_distance 1e30
    foreach candidate $candidates {
        lassign $candidate cx cy net
        if {[dict exists $used [$net getName]]} {
            continue
        }
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    return $best
}

# REWIRING

# The tie nets are dont_touch since the spares were placed. They are released for the edits and
# held again afterwards.
set tie_nets {}
foreach spare $chain {
    foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            dict set tie_nets [$net getName] $net
        }
    }
}
set tie [$block findNet "spare_slot${slot}_low_0"]
$tie setDoNotTouch 0
dict set tie_nets [$tie getName] $tie

set used {}
set previous ""
set index 0
foreach spare $chain {
    $spare setDoNotTouch 0
    lassign [$spare getLocation] x y
    set inputs {}
    foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    foreach iterm $inputs {
        $iterm disconnect
        if {$previous ne ""} {
            $iterm connect $previous
            set previous ""
        } else {
            set net [nearest_net $x $y $used]
            dict set used [$net getName] 1
            $iterm connect $net
        }
    }
    if {$index < [llength $chain] - 1} {
        set previous [odb::dbNet_create $block "eco_chain_$index"]
        [$spare findITerm Y] connect $previous
    }
    incr index
}
utl::info ECO 1 "[llength $chain] spares rewired, [dict size $used] existing nets given a load."

# FLOP ON A CLOCK LEAF

# The nearest flop gives the leaf clock net, the scan enable and the scan input (its QN). The
# new flop's D is tied low by the spare row's own tie net and its QN is left open.
set last [lindex $chain end]
lassign [$last getLocation] x y
set nearest ""
set best_distance 1e30
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
        set best_distance $distance
        set nearest $inst
    }
}
set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] eco_quorum_spare]
$flop setLocation $x [expr {$y + [ord::microns_to_dbu 2.16]}]
$flop setPlacementStatus PLACED
foreach pin {CLK SE} {
    [$flop findITerm $pin] connect [[$nearest findITerm $pin] getNet]
}
[$flop findITerm SI] connect [[$nearest findITerm QN] getNet]
[$flop findITerm D] connect $tie
dict for {name net} $tie_nets {
    $net setDoNotTouch 1
}
global_connect
utl::info ECO 2 "Flop [$flop getName] clocked from [[[$flop findITerm CLK] getNet] getName], scan input from [$nearest getName]."
