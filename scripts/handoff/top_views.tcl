source scripts/handoff/libraries.tcl
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS WITHOUT PORT DRIVERS

# write_timing_model counts a port's driving cell into every arc, so the view is timed with
# the functional hand-off constraints of this corner less their set_driving_cell lines.
set file [open $::env(HANDOFF_SDC)]
set sdc_text [read $file]
close $file
set drivers [regsub -all -line {^set_driving_cell .*$} $sdc_text "" sdc_text]
if {$drivers == 0} {
    utl::error FLW 130 "no port driver in $::env(HANDOFF_SDC) to leave out"
}
set sdc_file [file tempfile sdc_name .sdc]
puts $sdc_file $sdc_text
close $sdc_file
utl::teeStringBegin
read_sdc $sdc_name
set messages [utl::teeStringEnd]
file delete $sdc_name
if {[regexp {\[(WARNING|ERROR) STA-\d+\][^\n]*} $messages line]} {
    utl::error FLW 131 "the constraints without drivers do not read cleanly: $line"
}

# TIMING MODEL

set view $::env(HANDOFF_VIEW)
set library [file rootname [file tail $view]]
write_timing_model -library_name $library -cell_name pr_engine $view

set file [open $view]
set text [read $file]
close $file
regsub -all {\n *pin\("(VDD|VSS)"\) \{[^\}]*\}} $text "" text

# The text up to the first pin, then one block a pin up to the next.
proc pin_blocks {text} {
    set starts [lmap match [regexp -all -indices -inline {\n    pin\("[^"]+"\) \{} $text] {lindex $match 0}]
    if {[llength $starts] == 0} {
        utl::error FLW 132 "no pin in the timing model"
    }
    set blocks [list [string range $text 0 [expr {[lindex $starts 0] - 1}]]]
    foreach start $starts end [lrange $starts 1 end] {
        set last [expr {$end eq "" ? "end" : $end - 1}]
        lappend blocks [string range $text $start $last]
    }
    return $blocks
}

# From the first to the last point of the worst path: the data delay from the pin, or the
# arrival at the pin from the launching clock's edge.
proc path_span {path} {
    set points [get_property $path points]
    return [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
}

# DERATED SETUP AND HOLD

# As in the partition's views (flow/scripts/view_fold.tcl), each scalar setup and hold value
# of write_timing_model becomes a table over the transition at the pin, timed with the
# derates. The top has two clocks, and the core reset reaches both, so the values are taken
# per related clock from the worst path that it captures. For one path
#   setup value = data delay + setup time - capture clock latency
#   hold value  = capture clock latency + hold time - data delay
# which equal write_timing_model's values without derates and at a sharp edge.
set transitions {10 40 80 160 320}
set_clock_uncertainty 0 [all_clocks]
set inputs [all_inputs -no_clocks]

proc check_value {pin clock edge side} {
    set paths [find_timing_paths -${edge}_from [get_ports $pin] -to [get_clocks $clock] -path_delay $side \
                   -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        utl::error FLW 133 "no $side path from the $edge of $pin to $clock"
    }
    set path [lindex $paths 0]
    set latency [sta::time_sta_ui [$path target_clk_delay]]
    set margin [sta::time_sta_ui [$path margin]]
    if {$side eq "max"} {
        return [format %.5f [expr {[path_span $path] + $margin - $latency}]]
    }
    return [format %.5f [expr {$latency + $margin - [path_span $path]}]]
}

set blocks [pin_blocks $text]
set checks {}
foreach block [lrange $blocks 1 end] {
    if {![regexp {^\n    pin\("([^"]+)"\) \{\s*direction : input;} $block -> pin]} {
        continue
    }
    foreach {match clock} [regexp -all -inline {related_pin : "([^"]+)";\s*timing_type : setup_rising;} $block] {
        lappend checks $pin $clock
    }
}
if {[llength $checks] == 0} {
    utl::error FLW 134 "no input with setup and hold arcs in $view"
}

set fold {}
foreach transition $transitions {
    set_input_transition $transition $inputs
    foreach {pin clock} $checks {
        foreach edge {rise fall} {
            foreach side {max min} {
                dict lappend fold $pin,$clock,$edge,$side [check_value $pin $clock $edge $side]
            }
        }
    }
}
set_input_transition 0 $inputs

set index "index_1(\"[join $transitions {, }]\");"
set scalar {rise_constraint\(scalar\) \{\s*values\("[-0-9.]+"\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\("[-0-9.]+"\);\s*\}\s*\}}
set pair {timing\(\) \{\s*related_pin : "CLOCK";\s*timing_type : hold_rising;\s*SCALAR\s*}
append pair {timing\(\) \{\s*related_pin : "CLOCK";\s*timing_type : setup_rising;\s*SCALAR}
set folded 0
set result [lindex $blocks 0]
set template "  lu_table_template(fold_transition) \{\n    variable_1 : constrained_pin_transition;\n    $index\n  \}\n"
if {![regsub {\n(  lu_table_template)} $result "\n$template\\1" result]} {
    utl::error FLW 135 "no table template in $view to put the fold's beside"
}
foreach block [lrange $blocks 1 end] {
    regexp {^\n    pin\("([^"]+)"\)} $block -> pin
    foreach {checked clock} $checks {
        if {$checked ne $pin} {
            continue
        }
        set pattern [string map [list CLOCK $clock SCALAR $scalar] $pair]
        set arcs ""
        foreach {type side} {hold_rising min setup_rising max} {
            append arcs "timing() \{\n        related_pin : \"$clock\";\n        timing_type : $type;\n"
            foreach edge {rise fall} {
                append arcs "        ${edge}_constraint(fold_transition) \{\n          $index\n          values(\"[join [dict get $fold $pin,$clock,$edge,$side] {, }]\");\n        \}\n"
            }
            append arcs "      \}\n      "
        }
        if {[regsub $pattern $block [string map {& \\& \\ \\\\} [string trimright $arcs]] block] != 1} {
            utl::error FLW 136 "the $clock arcs of $pin in $view are not in the form written by write_timing_model"
        }
        incr folded
    }
    append result $block
}
set file [open $view w]
puts -nonewline $file $result
close $file
utl::info FLW 137 "$view: setup and hold of $folded input arcs folded over transitions of [join $transitions {, }] ps"

# EARLIEST CLOCK-TO-OUTPUT ARCS

# As for the partition (flow/scripts/view_min.tcl), a second view takes from each arc the
# latest arrival at the pin less the earliest, from registers of the arc's own clock. Both
# are timed without derates, as write_timing_model times the arc.
unset_timing_derate

proc launch_span {pin clock edge side} {
    set best ""
    foreach path [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $pin] -path_delay $side \
                      -group_path_count 20 -endpoint_path_count 20] {
        if {[get_property [get_property $path startpoint] is_port]} {
            continue
        }
        set span [path_span $path]
        if {$best eq "" || ($side eq "max" && $span > $best) || ($side eq "min" && $span < $best)} {
            set best $span
        }
    }
    if {$best eq ""} {
        utl::error FLW 138 "no register path from $clock to the $edge of output $pin"
    }
    return $best
}

set arc_pattern {(\s*direction : output;[^\}]*timing\(\) \{\s*related_pin : "([^"]+)";\s*timing_type : rising_edge;\s*cell_rise\([^)]+\) \{\s*index_1\("[^"]+"\);\s*values\(")([^"]+)("\);\s*\}\s*rise_transition\([^)]+\) \{[^\}]*\}\s*cell_fall\([^)]+\) \{\s*index_1\("[^"]+"\);\s*values\(")([^"]+)("\);)}
set blocks [pin_blocks $result]
if {[regsub "library \\($library\\)" [lindex $blocks 0] "library (${library}_min)" head] != 1} {
    utl::error FLW 139 "no library group named $library in $view"
}
set minimum $head
set arcs 0
set outputs 0
set largest 0.0
foreach block [lrange $blocks 1 end] {
    if {![regexp {^\n    pin\("([^"]+)"\) \{\s*direction : output;} $block -> pin]} {
        append minimum $block
        continue
    }
    incr outputs
    if {![regexp -indices $arc_pattern $block -> head clock rise rise_tail fall fall_tail]} {
        if {[regexp {timing\(\)} $block]} {
            utl::error FLW 140 "the arc of output $pin in $view is not in the form written by write_timing_model"
        }
        append minimum $block
        continue
    }
    set clock [string range $block {*}$clock]
    set shifted {}
    foreach edge {rise fall} {
        set difference [expr {[launch_span $pin $clock $edge max] - [launch_span $pin $clock $edge min]}]
        if {$difference < -0.001} {
            utl::error FLW 141 "output $pin: earliest $edge arrival after the latest"
        }
        set difference [expr {max(0.0, $difference)}]
        set largest [expr {max($largest, $difference)}]
        set values [split [string range $block {*}[set $edge]] ,]
        lappend shifted [join [lmap value $values {format %.5f [expr {[string trim $value] - $difference}]}] ,]
    }
    append minimum [string range $block 0 [expr {[lindex $rise 0] - 1}]] [lindex $shifted 0] \
        [string range $block [lindex $rise_tail 0] [expr {[lindex $fall 0] - 1}]] [lindex $shifted 1] \
        [string range $block [expr {[lindex $fall 1] + 1}] end]
    incr arcs
}
set min_view [file rootname $view]_min.lib
set file [open $min_view w]
puts -nonewline $file $minimum
close $file
utl::info FLW 142 "$min_view: $arcs of $outputs outputs with an earliest clock-to-output arc; largest difference [format %.2f $largest] ps"

# ABSTRACT

if {[info exists ::env(HANDOFF_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
