# CORNER LIBRARIES

# The kit's file lists come from the platform dump that synthesis writes. A session reads one
# corner, as sign-off does. OpenSTA on its own has no suppress_message.
source $::env(HANDOFF_PLATFORM)
if {[info commands suppress_message] ne ""} {
    source $PLATFORM_DIR/liberty_suppressions.tcl
}

set corner $::env(HANDOFF_CORNER)
set cell_libraries [set [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]]
lappend cell_libraries {*}$ADDITIONAL_LIBS
foreach library $cell_libraries {
    read_liberty $library
}

# PARTITION VIEWS

# The top reads the partition's view as its late library and the view with the earliest
# clock-to-output arcs as its early one.
if {[info exists ::env(HANDOFF_BANK_VIEWS)]} {
    set late_view $::env(HANDOFF_BANK_VIEWS)/pr_bank_$corner.lib
    set early_view $::env(HANDOFF_BANK_VIEWS)/pr_bank_${corner}_min.lib
    read_liberty $late_view
    read_liberty $early_view
    define_scene $corner -mode default -liberty_max [concat $cell_libraries $late_view] \
        -liberty_min [concat $cell_libraries $early_view]
}
