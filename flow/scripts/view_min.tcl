# EARLIEST CLOCK-TO-OUTPUT VIEW
#
# write_timing_model writes one clk-to-output arc for each output, from the latest arrival at
# the pin (OpenSTA's MakeTimingModel keeps the max arrival for every arc). A top that reads
# that arc for hold takes the latest path out of the partition as its earliest: run 26's flat
# timing read -4.8 ps of hold at FF on u_bank2/road_pattern[2], where the top's timing on the
# views read +5.9 ps.
#
# This writes a second view, $view with _min before .lib, whose clk-to-output delays are the
# earliest: each table of the arc less, for that output edge, the latest arrival minus the
# earliest one at the pin. Both are timed here as write_timing_model times them: without the
# derates and without clock uncertainty, so that the top's derates apply to both views alike.
# The top reads it as the scene's minimum library (define_scene -liberty_min), so that its hold
# repair and reports see the early path. The output driver's dependence on the load is the
# same in both views.
#
# Sourced last in a session that wrote $view: it takes the constraints' derates away.

proc view_min_arrival {pin edge side} {
    set best ""
    foreach path [find_timing_paths -${edge}_to [get_ports $pin] -path_delay $side \
                      -group_path_count 20 -endpoint_path_count 20] {
        # Only paths launched by a register inside: the view has no input-to-output arc.
        if {[get_property [get_property $path startpoint] is_port]} {
            continue
        }
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        if {$best eq "" || ($side eq "max" && $arrival > $best) || ($side eq "min" && $arrival < $best)} {
            set best $arrival
        }
    }
    return $best
}

proc write_min_view {view} {
    unset_timing_derate
    set_clock_uncertainty 0 [all_clocks]

    set file [open $view]
    set text [read $file]
    close $file

    set library [file rootname [file tail $view]]
    if {[regsub "library \\($library\\)" $text "library (${library}_min)" text] != 1} {
        utl::error FLW 100 "no library group named $library in $view"
    }

    set arc_pattern {(pin\("([^"]+)"\) \{\s*direction : output;[^\}]*timing\(\) \{\s*related_pin : "clk";\s*timing_type : rising_edge;\s*)(cell_rise\([^)]+\) \{\s*index_1\("[^"]+"\);\s*values\(")([^"]+)("\);\s*\}\s*rise_transition\([^)]+\) \{[^\}]*\}\s*cell_fall\([^)]+\) \{\s*index_1\("[^"]+"\);\s*values\(")([^"]+)("\);)}
    set result ""
    set rest $text
    set count 0
    set largest 0
    set largest_pin ""
    while {[regexp -indices $arc_pattern $rest all head name rise_head rise rise_tail fall fall_tail]} {
        set pin [string range $rest {*}$name]
        set delta {}
        foreach edge {rise fall} {
            set late [view_min_arrival $pin $edge max]
            set early [view_min_arrival $pin $edge min]
            if {$late eq "" || $early eq ""} {
                utl::error FLW 101 "no register path to the $edge of output $pin"
            }
            set difference [expr {$late - $early}]
            if {$difference < -0.001} {
                utl::error FLW 102 "output $pin: earliest $edge arrival $early ps after the latest $late ps"
            }
            set difference [expr {max(0.0, $difference)}]
            if {$difference > $largest} {
                set largest $difference
                set largest_pin "$pin $edge"
            }
            lappend delta $difference
        }
        lassign $delta rise_delta fall_delta
        set new_rise [join [lmap value [split [string range $rest {*}$rise] ,] {format %.5f [expr {[string trim $value] - $rise_delta}]}] ,]
        set new_fall [join [lmap value [split [string range $rest {*}$fall] ,] {format %.5f [expr {[string trim $value] - $fall_delta}]}] ,]
        append result [string range $rest 0 [expr {[lindex $rise 0] - 1}]] $new_rise \
            [string range $rest [lindex $rise_tail 0] [expr {[lindex $fall 0] - 1}]] $new_fall
        set rest [string range $rest [expr {[lindex $fall 1] + 1}] end]
        incr count
    }
    append result $rest
    set outputs [regexp -all {direction : output;} $text]
    if {$count == 0} {
        utl::error FLW 103 "no clk-to-output arc in $view"
    }
    set min_view [file rootname $view]_min.lib
    set file [open $min_view w]
    puts -nonewline $file $result
    close $file
    utl::info FLW 104 "$min_view: $count of $outputs outputs with an earliest clk-to-output arc; largest difference [format %.2f $largest] ps ($largest_pin)"
}

write_min_view $view
