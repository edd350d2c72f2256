source [file join [file dirname [info script]] top_setup.tcl]
read_db $::env(ENGINE_BUILD)/global_route.odb

# DETAILED ROUTE
file mkdir $::env(ENGINE_BUILD)/reports
detailed_route \
  -output_drc $::env(ENGINE_BUILD)/reports/route_drc.rpt \
  -output_maze $::env(ENGINE_BUILD)/reports/route_maze.log \
  -drc_report_iter_step 10 \
  -verbose 1

# Every net must be connected after the last pass.
if {![design_is_routed]} {
  error "some nets are left unrouted"
}

write_db $::env(ENGINE_BUILD)/route.odb
