# WORST SLACK BY PORT

# The figures that the hand-off constraints must reproduce: the worst setup and hold slack of
# the design, and of the paths from each input and to each output, so that a budget changed
# on any port shows. A port without a timed path has none.
proc worst_path_slack {side args} {
    set slacks [lmap path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        get_property $path slack
    }]
    if {[llength $slacks] == 0} {
        return none
    }
    return [format %.3f [tcl::mathfunc::min {*}$slacks]]
}

proc slack_figures {} {
    set figures [dict create design [list [worst_path_slack max] [worst_path_slack min]]]
    foreach port [all_inputs -no_clocks] {
        dict set figures [get_full_name $port] [list [worst_path_slack max -from $port] [worst_path_slack min -from $port]]
    }
    foreach port [all_outputs] {
        dict set figures [get_full_name $port] [list [worst_path_slack max -to $port] [worst_path_slack min -to $port]]
    }
    return $figures
}
