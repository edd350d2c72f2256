set mode func
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
}

# Any warning while the constraints are read, such as a name that matches nothing, stops the stage.
utl::teeStringBegin
read_sdc constraints/pr_bank_$mode.sdc
set sdc_messages [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) } $sdc_messages]} {
    utl::error FLW 1 "constraints/pr_bank_$mode.sdc was read with warnings"
}

source $PLATFORM_DIR/setRC.tcl

# ECO MARGIN
# The quorum bit 4 patch puts about 190 ps more into every path through a fire net (the
# derivation is in the specification, ECO margin). The flow times those paths against a
# period shortened by that much, so that the base keeps the margin. Sign-off does not.
if {$mode eq "func"} {
    set eco_margin 190
    set fire_nets [get_nets -regexp {g_slot\[\d\]\.u_slot/fire\[\d\]}]
    if {[llength $fire_nets] != 64} {
        utl::error FLW 2 "Found [llength $fire_nets] of the 64 fire nets."
    }
    set_max_delay -through $fire_nets [expr {[get_property [get_clocks clk] period] - $eco_margin}]
}
