# Usage: stages.mk's environment with ENGINE_BUILD and ENGINE_BANK_VIEWS set;
#        openroad -no_init -exit scripts/loop_slack.tcl
# Setup slack at SS of the top's two loops on the routed, extracted top.
source flow/scripts/top_stage_setup.tcl
read_db $::env(ENGINE_BUILD)/final.odb
set ::clock_tree_built 1
read_project_sdc
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ENGINE_BUILD)/final.spef
}

proc worst {args} {
  set paths [find_timing_paths {*}$args -path_delay max -scenes slow -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no path for $args"
  }
  set path [lindex $paths 0]
  return [format "%+.1f ps (%s)" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# TOP MERGE LOOP
# The road buffers' state registers, which the grant updates in one cycle.
set merge_registers [get_cells -quiet {u_road_merge/occupied* u_road_merge/head_position* u_road_merge/live* u_road_merge/above_last*}]
if {[llength $merge_registers] == 0} {
  error "no road buffer state registers"
}
puts "top merge loop: [worst -from [get_cells u_road_merge/*] -to $merge_registers]"

# BANK ROAD INTO THE ARBITER
set road_pins [get_pins -of_objects [get_cells -filter "ref_name == pr_bank" *] -filter "direction == output && lib_pin_name =~ road_*"]
if {[llength $road_pins] == 0} {
  error "no road outputs of the partitions"
}
puts "bank road into the arbiter: [worst -through $road_pins]"
