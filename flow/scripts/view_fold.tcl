# DERATED SETUP AND HOLD IN THE PARTITION VIEW

# write_timing_model gives each input a scalar setup and hold value, computed at a sharp edge
# on the pin and without the constraints' timing derates. At the top the derates reach no
# check arc, and the pin's real transition reaches no register behind it. Run 25 read
# u_bank0/rst_n at +58.1 ps on the view and at -41.7 ps in flat timing: 72.7 ps of the gap
# came from the 376 ps transition at the pin and 28.1 ps from the derates.
#
# This replaces each value with a table over the transition at the pin, timed in the session
# that wrote the view, with the constraints' derates and that session's clock and parasitics
# (placement estimates and an ideal clock for the placed views, the built tree after it, the
# extracted parasitics once routed).
# For a path from input pin p with arrival a(p) to endpoint e, with no clock uncertainty:
#   setup value = period - slack - a(p)
#   hold value  = a(p) - slack
# which are the data delay from the pin less the capture clock's latency from the clk pin,
# plus the endpoint's setup or hold time. With the derates taken out and a sharp edge these
# equal write_timing_model's values (checked when run 26's views were first written).
# Paths to output ports are left out: they are the top's (the view has no combinational arc).
# Sourced after write_timing_model, with $view the Liberty file just written.

if {![info exists fold_transitions]} {
    set fold_transitions {10 40 80 160 320}
}

proc fold_worst {pin edge side} {
    set worst ""
    foreach path [find_timing_paths -${edge}_from [get_ports $pin] -path_delay $side \
                      -group_path_count 1 -endpoint_path_count 1] {
        if {[get_property [get_property $path endpoint] is_port]} {
            continue
        }
        set slack [get_property $path slack]
        set start [get_property [lindex [get_property $path points] 0] arrival]
        if {$side eq "max"} {
            set value [expr {[get_property [get_property $path endpoint_clock] period] - $slack - $start}]
        } else {
            set value [expr {$start - $slack}]
        }
        if {$worst eq "" || $value > $worst} {
            set worst $value
        }
    }
    return $worst
}

# No port driver in the session. write_timing_model counts the clock port's driving cell into
# every arc, so a view written under set_driving_cell is off at every pin.
set sdc_file [file tempfile sdc_name .sdc]
close $sdc_file
write_sdc -no_timestamp $sdc_name
set file [open $sdc_name]
set sdc_text [read $file]
close $file
file delete $sdc_name
if {[regexp -line {^set_driving_cell .*$} $sdc_text driver_line]} {
    utl::error FLW 110 "$view was written with a port driver: $driver_line"
}

# Pins that have setup and hold arcs in the written view.
set file [open $view]
set text [read $file]
close $file
set fold_pins {}
foreach {match name} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*timing\(\)} $text] {
    lappend fold_pins $name
}
if {[llength $fold_pins] == 0} {
    utl::error FLW 95 "no input with setup or hold arcs in $view"
}

set_clock_uncertainty 0 [all_clocks]
set inputs [get_ports $fold_pins]
set fold {}
foreach transition $fold_transitions {
    set_input_transition $transition $inputs
    foreach pin $fold_pins {
        foreach edge {rise fall} {
            foreach side {max min} {
                set value [fold_worst $pin $edge $side]
                if {$value eq ""} {
                    utl::error FLW 96 "no $side path from the $edge of $pin at $transition ps"
                }
                dict lappend fold $pin,$edge,$side [format %.5f $value]
            }
        }
    }
}
set_input_transition 0 $inputs

# PIN LIMITS
# The partition's budgets assume a top buffer next to every pin: a BUFx4 at
# each input and one load within about 15 um (4 fF) at each output. In run 26's
# first global route the top drove u_bank1/road_valid with ten loads (26 fF,
# 480 ps from clk) and u_bank0/rst_n through 300 um of wire. The limits below
# make the top's electrical repair keep close to the budgets.
set max_input_transition 80
set max_output_load 8

# Each scalar becomes a table over the pin's transition. OpenSTA writes the hold arc first.
set template "  lu_table_template(fold_transition) \{\n    variable_1 : constrained_pin_transition;\n    index_1(\"[join $fold_transitions {, }]\");\n  \}\n"
if {![regsub {\n(  lu_table_template)} $text "\n$template\\1" text]} {
    utl::error FLW 97 "no table template in $view to put the fold's beside"
}
set index "index_1(\"[join $fold_transitions {, }]\");"
set changed 0
foreach pin $fold_pins {
    regsub -all {[][{}()*+?.\\^$|]} $pin {\\&} quoted
    set pattern {(pin\("}
    append pattern $quoted
    append pattern {"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*)}
    append pattern {timing\(\) \{\s*related_pin : "clk";\s*timing_type : hold_rising;\s*rise_constraint\(scalar\) \{\s*values\("[-0-9.]+"\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\("[-0-9.]+"\);\s*\}\s*\}\s*}
    append pattern {timing\(\) \{\s*related_pin : "clk";\s*timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("[-0-9.]+"\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\("[-0-9.]+"\);\s*\}\s*\}}
    set arcs ""
    foreach {type side} {hold_rising min setup_rising max} {
        append arcs "timing() \{\n        related_pin : \"clk\";\n        timing_type : $type;\n"
        foreach edge {rise fall} {
            append arcs "        ${edge}_constraint(fold_transition) \{\n          $index\n          values(\"[join [dict get $fold $pin,$edge,$side] {, }]\");\n        \}\n"
        }
        append arcs "      \}\n      "
    }
    if {[regsub $pattern $text "\\1max_transition : $max_input_transition;\n      [string map {& \\& \\ \\\\} [string trimright $arcs]]" text] != 1} {
        utl::error FLW 98 "the arcs of $pin in $view are not in the form written by write_timing_model"
    }
    incr changed
}
set outputs [regsub -all {(\n *pin\("[^"]+"\) \{\n( *)direction : output;\n)} $text "\\1\\2max_capacitance : $max_output_load;\n" text]
if {$outputs == 0} {
    utl::error FLW 94 "no output pin in $view"
}
set file [open $view w]
puts -nonewline $file $text
close $file
utl::info FLW 99 "setup and hold of $changed inputs folded over transitions of [join $fold_transitions {, }] ps, at most $max_input_transition ps at each; at most $max_output_load fF on each of $outputs outputs"
