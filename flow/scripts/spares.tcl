source flow/pr_bank/settings.tcl
source flow/scripts/libraries.tcl
read_db $::env(BANK_DIR)/4_cts.odb

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

# SPARE GATES

# The quorum bit 4 change rewrites the firing logic of every slot, which sits between the
# bitmap SRAMs. Each slot region gets the gates of the patch's form by kind, with about a
# third more of each and a few of other kinds for a second change. They stand in rows, one
# tie cell a row, so that no tie net is long.
set spare_mix {
    NOR2x1_ASAP7_75t_R  32
    AO21x1_ASAP7_75t_R  32
    NAND3x1_ASAP7_75t_R 12
    AND2x2_ASAP7_75t_R  12
    OR2x2_ASAP7_75t_R   12
    AND3x1_ASAP7_75t_R  14
    INVx1_ASAP7_75t_R   18
    NAND2x1_ASAP7_75t_R 8
    AOI21x1_ASAP7_75t_R 6
    OAI21x1_ASAP7_75t_R 6
    XNOR2x1_ASAP7_75t_R 6
}
set spare_columns 10
set tie_master [$db findMaster [lindex $TIELO_CELL_AND_PORT 0]]
set tie_port [lindex $TIELO_CELL_AND_PORT 1]

set bitmaps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend bitmaps [list [[$inst getBBox] xMin] $inst]
    }
}
set bitmaps [lsort -integer -index 0 $bitmaps]

# Slot k's region runs from the east edge of bitmap k-1 (the core edge for slot 0) to the west
# edge of bitmap k, over the height of the bitmap SRAMs.
set west [$core xMin]
set margin [ord::microns_to_dbu 1.0]
set spares {}
set tie_nets {}
for {set slot 0} {$slot < [llength $bitmaps]} {incr slot} {
    set bitmap [lindex $bitmaps $slot 1]
    set box [$bitmap getBBox]
    set left [expr {$west + $margin}]
    set right [expr {[$box xMin] - 2 * $margin}]
    set bottom [expr {[$box yMin] + $margin}]
    set top [expr {[$box yMax] - $margin}]
    set west [$box xMax]

    # The kinds are dealt out in turn, so that every kind is spread over the region.
    set masters {}
    set remaining [dict create {*}$spare_mix]
    while {[dict size $remaining] > 0} {
        dict for {name count} $remaining {
            lappend masters $name
            if {$count > 1} {
                dict set remaining $name [expr {$count - 1}]
            } else {
                dict unset remaining $name
            }
        }
    }
    set rows [expr {([llength $masters] + $spare_columns - 1) / $spare_columns}]
    set step_x [expr {($right - $left) / $spare_columns}]
    set step_y [expr {($top - $bottom) / ($rows - 1)}]
    for {set row 0} {$row < $rows} {incr row} {
        set y [expr {$bottom + $row * $step_y}]
        set tie [odb::dbInst_create $block $tie_master "spare_slot${slot}_tie_$row"]
        $tie setLocation $left $y
        $tie setPlacementStatus PLACED
        set tie_net [odb::dbNet_create $block "spare_slot${slot}_low_$row"]
        [$tie findITerm $tie_port] connect $tie_net

        foreach name [lrange $masters [expr {$row * $spare_columns}] [expr {($row + 1) * $spare_columns - 1}]] {
            set kind [lindex [split $name x] 0]
            set spare [odb::dbInst_create $block [$db findMaster $name] "spare_slot${slot}_${kind}_[incr serial($slot,$kind)]"]
            set column [expr {[incr placed($slot,$row)]}]
            $spare setLocation [expr {$left + $column * $step_x}] $y
            $spare setPlacementStatus PLACED
            foreach iterm [$spare getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            lappend spares $spare
        }
        lappend spares $tie
        lappend tie_nets $tie_net
    }
}
utl::info FLW 70 "Created [expr {[llength $spares] - [llength $tie_nets]}] spare gates in [llength $bitmaps] slot regions."

# The supplies are joined before dont_touch is set, because global_connect skips such cells.
global_connect
foreach inst $spares {
    $inst setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

# LEGALIZATION

set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose

# SUPPLY CHECK

global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}
source flow/scripts/supply_check.tcl
report_design_area

write_db $::env(BANK_DIR)/4_spares.odb
