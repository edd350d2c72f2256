source flow/pr_bank/settings.tcl
source flow/scripts/libraries.tcl
set eco_dir $::env(ECO_DIR)
set input_db $::env(BANK_DIR)/6_final.odb
if {[info exists ::env(ECO_DB)]} {
    set input_db $::env(ECO_DB)
}
read_db $input_db
set ::clock_tree_built 1
source flow/scripts/constraints.tcl
set_dont_use $::env(BANK_DONT_USE)
set block [ord::get_db_block]
file mkdir $eco_dir/reports
file copy -force $::env(BANK_DIR)/platform.tcl $eco_dir/platform.tcl

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# The router writes every wire again, so a wire is compared by its length alone.
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    return [$wire getLength]
}

# STATE BEFORE THE CHANGE

# Fill goes back in after the route, as in the final stage.
remove_fillers

set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set connections {}
set wires {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    dict set connections [$net getName] [net_pins $net]
    dict set wires [$net getName] [wire_length $net]
}

# CHANGE

# The incremental global route must be open while the change is made, so that it sees every
# moved pin and new connection.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.20
global_route -start_incremental

source $::env(ECO_CHANGE)

# LEGALIZATION

# A cell that only changed its threshold voltage keeps its footprint and pin shapes.
set changed {}
set swapped {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![dict exists $cells $name]} {
        dict set changed $name 1
    } elseif {[lindex [dict get $cells $name] 0] ne [$master getName]} {
        dict set changed $name 1
        set old_master [[ord::get_db] findMaster [lindex [dict get $cells $name] 0]]
        if {[$old_master getWidth] == [$master getWidth] && [$old_master getHeight] == [$master getHeight]} {
            dict set swapped $name 1
        }
    }
}

# Only new cells and cells of another footprint are legalized. A swapped cell stays where it
# is, because the legalizer would otherwise move it aside for a new neighbour.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {(![dict exists $changed $name] || [dict exists $swapped $name]) && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved {}
set removed 0
dict for {name cell} $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
    } elseif {[lrange $cell 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        dict set moved $name 1
    }
}
utl::info FLW 80 "[dict size $changed] cells new or resized ([dict size $swapped] in their own footprint), [dict size $moved] of [dict size $cells] cells moved, $removed removed."

# NETS TO ROUTE

# A net is routed again when its pins changed or one of its cells moved or changed master.
# Every other net keeps its wires, and the router's first iterations leave such nets alone.
# A kept wire can lose its pin access when a new cell is placed right beside its cell, and the
# router then stops with DRT-1231. Nets of the standard cells within half a micron and a row of
# a new or moved cell are therefore routed again too. A cell swapped within its own footprint
# leaves its neighbours' access as it was.
set boxes {}
foreach name [concat [dict keys $changed] [dict keys $moved]] {
    if {[dict exists $swapped $name] && ![dict exists $moved $name]} {
        continue
    }
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halo_x [expr {[$block getDbUnitsPerMicron] / 2}]
set halo_y [[[lindex [$block getRows] 0] getSite] getHeight]
set neighbours {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach near $boxes {
        lassign $near nx0 ny0 nx1 ny1
        if {$x1 >= $nx0 - $halo_x && $x0 <= $nx1 + $halo_x && $y1 >= $ny0 - $halo_y && $y0 <= $ny1 + $halo_y} {
            dict set neighbours [$inst getName] 1
            break
        }
    }
}
utl::info FLW 88 "[dict size $neighbours] cells stand within half a micron and a row of a new or moved cell."

set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set dirty [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        set cell [[$iterm getInst] getName]
        if {[dict exists $moved $cell] || [dict exists $changed $cell] || [dict exists $neighbours $cell]} {
            set dirty 1
        }
    }
    if {$dirty} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 81 "[dict size $touched] nets lose their wires."

# Without -allow_congestion the incremental global route also rips up the nets that cross a
# congested cell of the grid, and those lose their detailed wires as well.
global_route -end_incremental -allow_congestion \
    -congestion_report_file $eco_dir/reports/eco_congestion.rpt
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [net_pins $net]] > 1} {
        incr unrouted
    }
}
utl::info FLW 84 "$unrouted nets without wires go to the detailed router."

# NON-DEFAULT RULES

# The tree's upper nets carry a double-spacing rule and taper to the default rule at their
# pins. The router reads a routed net back without its taper records and checks those pin
# connections at double spacing: on run 27's database that gave 288 markers against the M1
# and M2 rails. Every ruled net that keeps its wires is therefore routed without its rule,
# which its wires already meet, and gets the rule back afterwards.
set ruled {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
        dict set ruled [$net getName] [list $net $rule]
        $net setNonDefaultRule NULL
    }
}
utl::info FLW 87 "[dict size $ruled] nets with a non-default rule keep their wires and are routed without it."

# DETAILED ROUTE

# The router's first three iterations never rip up a net that kept its wires, so a marker
# between a new net and a kept one holds until the fourth. The first two of them each take a
# pass over the whole partition.
detailed_route -output_drc $eco_dir/reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
dict for {name entry} $ruled {
    lassign $entry net rule
    $net setNonDefaultRule $rule
}
set violations [drt::detailed_route_num_drvs]
check_antennas -report_file $eco_dir/reports/eco_antennas.rpt

# FILL

set fill_masters {}
foreach flavor {L R SL} {
    foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${kind}_ASAP7_75t_$flavor
    }
}
filler_placement $fill_masters
check_placement -verbose

global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}
source flow/scripts/supply_check.tcl

# SUMMARY

set rewired 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $wires $name] || [dict get $wires $name] ne [wire_length $net]} {
        incr rewired
    }
}
set summary [open $eco_dir/reports/eco_summary.txt w]
puts $summary "input $input_db"
puts $summary "change $::env(ECO_CHANGE)"
puts $summary "cells_new_or_resized [dict size $changed]"
puts $summary "cells_moved [dict size $moved]"
puts $summary "cells_removed $removed"
puts $summary "nets_routed_again [dict size $touched]"
puts $summary "nets_with_other_wire_length $rewired"
puts $summary "route_violations $violations"
close $summary
utl::info FLW 82 "$rewired nets have another wire length than before, $violations routing violations."

# The database and the DEF are written before any extraction, which would drop the router's
# patches from them.
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog -remove_cells [concat $fill_masters $TAP_CELL_NAME] $eco_dir/6_final.v
if {$violations > 0} {
    utl::error FLW 83 "The ECO route ends with $violations violations."
}
