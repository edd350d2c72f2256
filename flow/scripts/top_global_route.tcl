source [file join [file dirname [info script]] top_stage_setup.tcl]
read_db $::env(ENGINE_BUILD)/cts.odb
source $::env(SET_RC_TCL)
set ::clock_tree_built 1
read_project_sdc
add_flow_margins
set_dont_use $::env(ENGINE_DONT_USE)

# INCREMENTAL ROUTES
# Run 28d's tree put delay buffers among the arbiter's registers, and the
# incremental route after the scan enable's repair ended with congestion
# (GRT-0116). The incremental routes are allowed to end so; the overflow is
# reported at the end of the stage and the detailed route works it off.

# LAYERS
# Signals use M2 to M7 and clocks M4 to M7. The partitions' abstracts block M1
# to M6, so only M7 crosses them. The first detailed route of the top ended
# with most of its violations on M2 (end-of-line keep-outs and shorts beside
# the rails), which carried 44% of the wire, so the lower layers keep more of
# their tracks free and the long spine nets go higher.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.20
set_global_routing_layer_adjustment M7 0.15

# CENTRE CHANNEL
# Every north-edge port reaches the spine through the 10 um channel between
# the second and third partition columns, about 170 um long. Run 19's route
# took most of them down on M3 (36 ohm/um), and 50 input nets reached their
# first buffer with up to 600 ps of slew against 320 ps. M3 keeps a tenth of
# its tracks in the channel, so the long vertical runs go on M5 and M7. The
# partitions' obstructions start 1.08 um inside their outlines, so the region
# reaches 5 um over each neighbour: in run 22 the M3 runs had moved to the
# free strips along the partitions' edges, just outside a region of the
# channel's own width.
set block [ord::get_db_block]
set spans {}
set north_edge ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spans [list [$box xMin] [$box xMax]]
    if {$north_edge eq "" || [$box yMax] > $north_edge} {
      set north_edge [$box yMax]
    }
    dict lappend rows_by_top [$box yMax] [$box yMin]
  }
}
set spans [lsort -unique -integer -index 0 $spans]
set channel_west [lindex $spans 1 1]
set channel_east [lindex $spans 2 0]
set channel_south [tcl::mathfunc::min {*}[dict get $rows_by_top $north_edge]]
set channel_north [[$block getDieArea] yMax]
set reach [ord::microns_to_dbu 5.0]
set channel_box [lmap value [list [expr {$channel_west - $reach}] $channel_south [expr {$channel_east + $reach}] $channel_north] {ord::dbu_to_microns $value}]
set_global_routing_region_adjustment $channel_box -layer M3 -adjustment 0.9
utl::info FLW 91 "M3 kept at a tenth in the centre channel, $channel_box um"

# CORE RESET INTO THE AXI SLAVE
# core_resetting (the core reset register, its first synchronizer stage or the
# rst_n pin itself low) feeds only the AXI slave, and its rst_n input carries
# the top's tightest path: the pin's 400 ps budget, 180 um of the centre
# channel from the north pin to the spine, then the AXI slave's clock gates.
# Run 19 left the gate and the inverter of rst_n with the reset registers,
# 30 to 45 um west of the channel, so the path ran west and back east. Both go
# to the mean place of the gate's loads. The registers' own paths into the
# gate take a full clk cycle and have over 400 ps to spare.
set block [ord::get_db_block]
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
set resetting [$block findNet core_resetting]
if {$resetting eq "NULL"} {
  error "no net core_resetting"
}
set gate [driver_of $resetting]
set sum_x 0
set sum_y 0
set loads 0
foreach iterm [$resetting getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    incr loads
  }
}
set moved [list $gate]
foreach iterm [$gate getITerms] {
  set net [$iterm getNet]
  if {[$iterm isInputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 2} {
    set driver [driver_of $net]
    if {$driver ne "NULL" && [llength [$driver getITerms]] <= 4 && ![string match SDFH* [[$driver getMaster] getName]]} {
      lappend moved $driver
    }
  }
}
foreach inst $moved {
  $inst setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
  utl::info FLW 90 "[$inst getName] ([[$inst getMaster] getName]) moved to the loads of core_resetting"
}
detailed_placement
check_placement -verbose

# Runs 21 and 22 drew the rst_n port net at twice the width and spacing. At
# the north edge the pins stand at the minimum pitch, so the wide wire broke
# the M5 spacing to both neighbouring pins, and the detailed route could not
# end. The net keeps the default rule.

# GLOBAL ROUTE
file mkdir $::env(ENGINE_BUILD)/reports
pin_access
global_route -congestion_report_file $::env(ENGINE_BUILD)/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR ON ROUTED WIRES
# The electrical repairs keep the margin of the scan enable's pass below, so
# that it finds little left to buffer after the timing repair.
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
move_into_rows
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(ENGINE_BUILD)/reports/congestion_repair_design.rpt
estimate_parasitics -global_routing

# PARTITION OUTPUT LOAD
# The views hold each partition output to 8 fF. Run 26 met every output at
# global route within the 10% margin of its repairs, yet u_bank5/cfg_rdata[16]
# read 9.1 fF after detailed routing, with its one load 33 um from the pin. Each
# output whose net the estimate puts above 60% of the limit, or with a load
# more than 25 um from the pin, gets a buffer of its own next to the pin, which
# then drives the net.
set file [open $::env(ENGINE_BANK_VIEWS)/pr_bank_slow.lib]
set view [read $file]
close $file
set limited [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : output;\s*max_capacitance : ([0-9.]+);} $view]
if {[llength $limited] == 0} {
  error "no output load limit in the partition's slow view"
}
set load_limit [lindex $limited 2]
set limited_outputs [lmap {match name limit} $limited {set name}]
set far_load 25.0
set heavy_pins {}
set output_count 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == pr_bank" *] -filter "direction == output"] {
  if {[get_property $pin lib_pin_name] ni $limited_outputs} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  incr output_count
  utl::redirectStringBegin
  report_net -scene slow -digits 3 [$net getName]
  set report [utl::redirectStringEnd]
  if {![regexp {Total capacitance: ([0-9.]+)} $report match load]} {
    error "no total capacitance in report_net for [$net getName]"
  }
  lassign [$iterm getAvgXY] found x y
  set farthest 0.0
  set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  foreach other $loads {
    lassign [[sta::sta_to_db_pin $other] getAvgXY] found ox oy
    set farthest [expr {max($farthest, [ord::dbu_to_microns [expr {abs($ox - $x) + abs($oy - $y)}]])}]
  }
  if {[llength $loads] > 0 && ($load > 0.6 * $load_limit || $farthest > $far_load)} {
    lappend heavy_pins [list $pin $iterm $load $farthest $loads]
  }
}
if {$output_count == 0} {
  error "no partition output with a load limit"
}
global_route -start_incremental
set count 0
foreach entry $heavy_pins {
  lassign $entry pin iterm load farthest loads
  lassign [$iterm getAvgXY] found x y
  utl::info FLW 105 "[get_full_name $pin]: [format %.2f $load] fF against $load_limit fF, farthest load [format %.1f $farthest] um, buffered"
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $loads -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name pin_load_$count -net_name pin_load_net_$count
  incr count
}
puts "partition outputs buffered for load: $count of $output_count"
move_into_rows
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(ENGINE_BUILD)/reports/congestion_pin_load.rpt
estimate_parasitics -global_routing

set setup_margin 5
# Run 24 met hold by +9.8 ps here and missed it by 9.5 ps at SS after the
# detailed route (clk into axi_aclk at the AXI read data). A margin of 25 ps
# in run 25 took in 4,502 endpoints, most of them scan inputs, and the repair
# had not ended after 30 minutes, so the margin stays at 10 ps.
set hold_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30

# scan_en is held by case analysis in the functional constraints, and the
# resizer leaves a constant net alone. Run 19 ended global route with the
# scan enable of a clock gate cloned at placement 257 um from its driver, at a
# slew of 952 ps, which the shift mode times. The enable is released for a
# last electrical repair. (Run 20 released it for the first repair too; the
# extra buffers moved the logic and setup fell from -27.7 to -56.4 ps.)
# Run 25 still ended with 29 scan enable pins at up to 331.6 ps at SS against
# 320 ps after the detailed route, so this pass keeps a margin of 10%.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
move_into_rows
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(ENGINE_BUILD)/reports/congestion_repair_timing.rpt

# In run 26's first global route the scan enable's pass also buffered 67 other
# nets, among them partition inputs, and left setup at -27.0 ps on
# u_bank7/hit_offset[2]. A last setup repair follows it.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
global_route -start_incremental
move_into_rows
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(ENGINE_BUILD)/reports/congestion_last_setup.rpt

# PARTITION INPUT SLEW
# The views hold each partition input to the transition they were timed at.
# Repair left two long wires over that limit in run 26's first attempt
# (hit_offset[2] into u_bank7 and u_bank3, 129 and 113 ps against 80 ps), so
# every pin above 90% of it gets a buffer of its own next to it.
set file [open $::env(ENGINE_BANK_VIEWS)/pr_bank_slow.lib]
set view [read $file]
close $file
set limited [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*max_transition : ([0-9.]+);} $view]
if {[llength $limited] == 0} {
  error "no input transition limit in the partition's slow view"
}
set pin_limit [lindex $limited 2]
set limited_pins [lmap {match name limit} $limited {set name}]
estimate_parasitics -global_routing
set slow_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == pr_bank" *] -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] ni $limited_pins} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {[$iterm getNet] ne "NULL" && [get_property $pin slew_max] > 0.9 * $pin_limit} {
    lappend slow_pins [list $pin $iterm]
  }
}

global_route -start_incremental
set count 0
foreach entry $slow_pins {
  lassign $entry pin iterm
  lassign [$iterm getAvgXY] found x y
  utl::info FLW 93 "[get_full_name $pin]: [format %.1f [get_property $pin slew_max]] ps against $pin_limit ps, buffered"
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pin -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name pin_slew_$count -net_name pin_slew_net_$count
  incr count
}
move_into_rows
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(ENGINE_BUILD)/reports/congestion_pin_slew.rpt
puts "partition inputs buffered for slew: $count"

# Run 28 buffered 11 pins there, and the buffers left the broadcast into the
# far partitions 30 ps worse, with no repair after them. A last setup repair
# follows.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
global_route -start_incremental
move_into_rows
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(ENGINE_BUILD)/reports/congestion_pin_slew_setup.rpt
check_placement -verbose

# SUPPLIES OF NEW CELLS
global_connect
check_supply_pins

# REPORTS
estimate_parasitics -global_routing
check_constrained
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

write_db $::env(ENGINE_BUILD)/global_route.odb
