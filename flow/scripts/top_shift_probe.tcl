source [file join [file dirname [info script]] top_stage_setup.tcl]
read_db $::env(ENGINE_BUILD)/eco.odb
set ::clock_tree_built 1
read_project_sdc

# SHIFT-MODE HOLD PROBE
# The routed ECO (top_eco.tcl) swaps for hold in the functional mode. In shift
# mode the port budgets count from another mean clock arrival, and run 27's
# final report read -1.9 ps of hold at SS on s_axi_araddr[2] into
# u_axi_slave/read_address[2] there, with every functional path met. This
# session times the shift mode on the ECO's database and lists the cells on
# the worst path of every endpoint below the hold margin, at SS and FF, for
# top_eco_shift.tcl to slow down under the functional constraints.
if {![string match *shift* $::env(ENGINE_SDC)]} {
  error "the shift probe needs the shift constraints in ENGINE_SDC"
}
# scan_en is held at the scan flops' SE pins, as in the final report
# (top_final_report.tcl): held at the clock gates, it stops their clocks.
unset_case_analysis [get_ports scan_en]
set enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]
if {[llength $enables] == 0} {
  error "no scan flop enable found for the shift mode"
}
set_case_analysis 1 $enables
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ENGINE_BUILD)/eco/eco.spef
}
source [file join [file dirname [info script]] top_eco_procs.tcl]

set hold_margin 5.0
set file [open $::env(ENGINE_BUILD)/eco/shift_hold_cells.txt w]
set listed 0
foreach corner {slow fast} {
  set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 500 \
    -endpoint_path_count 1 -slack_max $hold_margin]
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [format %.2f [get_property $path slack]]
    foreach inst [path_cells $path 1] {
      # A Tcl list, so that names with escaped brackets read back unchanged: in
      # run 28 u_cfg_master/response_data\[3\]$_DFFE_PP_ lost its escapes.
      puts $file [list [$inst getName] $corner $slack $endpoint]
      incr listed
    }
    utl::info FLW 106 "shift mode, $corner: $endpoint at $slack ps"
  }
}
close $file
utl::info FLW 107 "$listed cells listed on shift-mode hold paths below $hold_margin ps"
report_worst_slack -min -digits 1
