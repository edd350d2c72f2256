source flow/pr_bank/settings.tcl
source flow/scripts/libraries.tcl

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
}
read_verilog $::env(BANK_DIR)/1_synth.v
link_design pr_bank
source flow/scripts/constraints.tcl

if {![check_setup -verbose]} {
    utl::error FLW 2 "check_setup found unconstrained or unclocked logic"
}

# OUTLINE

set core_top [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
source $PLATFORM_DIR/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_right [ord::dbu_to_microns [$core xMax]]
set column_pitch [expr {($core_right - $core_left) / $columns}]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]

# MACRO COLUMNS

# Macros are taken in the order of the index in their instance names: layer k of the index
# and slot k of the bitmaps both go to column k. Each sits against the east side of its
# column, on the site and row grid.
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [regsub -all {[^0-9]+} [$inst getName] " "] [$inst getName]]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# With fewer than eight slots the eastern columns keep their index SRAM and have no bitmap.
set index_macros [macros_of fakeram_256x128]
set bitmap_macros [macros_of fakeregfile_128x64]
if {[llength $index_macros] != $columns || [llength $bitmap_macros] > $columns} {
    utl::error FLW 3 "expected $columns index and at most $columns bitmap SRAMs, found [llength $index_macros] and [llength $bitmap_macros]"
}

set db [ord::get_db]
set index_width [ord::dbu_to_microns [[$db findMaster fakeram_256x128] getWidth]]
set index_height [ord::dbu_to_microns [[$db findMaster fakeram_256x128] getHeight]]
set bitmap_width [ord::dbu_to_microns [[$db findMaster fakeregfile_128x64] getWidth]]
set index_y [expr {$core_bottom + floor(($core_top - $pin_band - $index_height - $core_bottom) / $row_height) * $row_height}]
set bitmap_y $core_bottom

for {set k 0} {$k < $columns} {incr k} {
    set column_right [expr {$core_left + ($k + 1) * $column_pitch}]
    set index_x [expr {$core_left + floor(($column_right - $index_width - $core_left) / $site_width) * $site_width}]
    set bitmap_x [expr {$core_left + floor(($column_right - $bitmap_width - $core_left) / $site_width) * $site_width}]
    place_macro -macro_name [lindex $index_macros $k] -location [list $index_x $index_y] -orientation R0
    if {$k < [llength $bitmap_macros]} {
        place_macro -macro_name [lindex $bitmap_macros $k] -location [list $bitmap_x $bitmap_y] -orientation R0
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# PINS

# Signal pins follow the data flow from west to east along the north edge: reset and scan
# entry, configuration requests, hits, the clock at the centre, roads and credits, end and
# drop reports, configuration answers and scan exit.
set pin_order {
    scan_en scan_in* rst_n
    cfg_valid cfg_write cfg_addr* cfg_wdata*
    hit_valid hit_eoe hit_layer* hit_offset* hit_event* hit_close hit_close_event*
    clk
    road_credit road_valid road_event* road_pattern*
    end_valid end_event* end_count*
    drop_valid drop_event* drop_count*
    cfg_ack cfg_error cfg_rdata* cfg_idle
    scan_out*
}
set pins {}
foreach pattern $pin_order {
    set group {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
            lappend group [$bterm getName]
        }
    }
    lappend pins {*}[lsort -dictionary $group]
}
set signal_count [llength [lsearch -all -inline -exact [lmap bterm [$block getBTerms] {$bterm getSigType}] SIGNAL]]
if {[llength [lsort -unique $pins]] != $signal_count} {
    utl::error FLW 4 "pin order names [llength [lsort -unique $pins]] of $signal_count signal ports"
}

# Pins sit on tracks at an even pitch, and the clock lands at the centre of the edge.
set layer [[$db getTech] findLayer $pin_layer]
set tracks [$block findTrackGrid $layer]
set track_offset [ord::dbu_to_microns [lindex [$tracks getGridX] 0]]
set track_pitch [ord::dbu_to_microns [expr {[lindex [$tracks getGridX] 1] - [lindex [$tracks getGridX] 0]}]]
set pin_width [ord::dbu_to_microns [$layer getWidth]]
set clock_slot [lsearch -exact $pins clk]
set widest_side [expr {max($clock_slot, [llength $pins] - 1 - $clock_slot)}]
set pin_pitch [expr {($die_width / 2 - $pin_margin) / $widest_side}]
set clock_x [expr {$die_width / 2}]
set pin_y [expr {$die_height - $pin_length / 2}]
for {set i 0} {$i < [llength $pins]} {incr i} {
    set x [expr {$clock_x + ($i - $clock_slot) * $pin_pitch}]
    set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name [lindex $pins $i] -layer $pin_layer -location [list $x $pin_y] \
        -pin_size [list $pin_width $pin_length] -force_to_die_boundary
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

report_design_area
write_db $::env(BANK_DIR)/2_1_floorplan.odb
