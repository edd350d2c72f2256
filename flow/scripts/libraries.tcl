source $::env(BANK_DIR)/platform.tcl
source $PLATFORM_DIR/liberty_suppressions.tcl

set corners slow
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
define_corners {*}$corners

foreach corner $corners {
    set corner_libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
    foreach library [concat [set $corner_libraries] $ADDITIONAL_LIBS] {
        read_liberty -corner $corner $library
    }
}
