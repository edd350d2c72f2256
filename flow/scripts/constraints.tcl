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
