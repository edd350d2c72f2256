# Usage: DB=build/pr_engine/final.odb openroad -no_init -exit scripts/channel_cells.tcl
# Counts the top's standard cells that lie in a channel between two partitions of one row.
read_db $::env(DB)
set block [ord::get_db_block]

# CHANNELS
set rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pr_bank"} {
        continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [$inst getName]]
}
if {[dict size $rows] != 2} {
    error "expected two rows of partitions, found [dict size $rows]"
}
set channels {}
dict for {y_min spans} $rows {
    set spans [lsort -integer -index 0 $spans]
    if {[llength $spans] != 4} {
        error "expected four partitions in the row at [ord::dbu_to_microns $y_min] um, found [llength $spans]"
    }
    for {set i 1} {$i < 4} {incr i} {
        lassign [lindex $spans [expr {$i - 1}]] - x1 y_max west
        lassign [lindex $spans $i] x2 - - east
        lappend channels [list "$west-$east" $x1 $y_min $x2 $y_max]
    }
}

# CELLS
set total 0
foreach channel $channels {
    lassign $channel name x1 y1 x2 y2
    set count 0
    set masters [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} {
            continue
        }
        incr count
        dict incr masters [regsub {_ASAP7.*$} [$master getName] {}]
    }
    puts [format "channel %-16s %7.2f to %7.2f um x, %7.2f to %7.2f um y: %d cells %s" $name \
        [ord::dbu_to_microns $x1] [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y1] [ord::dbu_to_microns $y2] \
        $count [lsort -stride 2 -index 1 -integer -decreasing [dict get $masters]]]
    incr total $count
}
puts "cells in channels: $total"
