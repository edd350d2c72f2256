source scripts/handoff/libraries.tcl
source scripts/handoff/slack.tcl
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)

# HAND-OFF CONSTRAINTS

set sdc $::env(HANDOFF_SDC)
sta::redirect_string_begin
read_sdc $sdc
set messages [sta::redirect_string_end]
if {[regexp -line {^(Warning|Error).*$} $messages line]} {
    error "$sdc does not read cleanly: $line"
}
read_spef $::env(HANDOFF_SPEF)

# SLACK AGAINST THE PROJECT CONSTRAINTS

# Every figure must agree within 0.1 ps with the session that read the project's constraints
# on the routed database.
set tolerance 0.1
set file [open $::env(HANDOFF_FIGURES)]
set expected [read $file]
close $file
set figures [slack_figures]

set largest 0.0
set misses {}
dict for {name pair} $expected {
    if {![dict exists $figures $name]} {
        lappend misses "$name has no figure"
        continue
    }
    foreach side {setup hold} want $pair got [dict get $figures $name] {
        if {$want eq "none" || $got eq "none"} {
            if {$want ne $got} {
                lappend misses "$name $side: $got ps against $want ps"
            }
            continue
        }
        set difference [expr {abs($got - $want)}]
        set largest [expr {max($largest, $difference)}]
        if {$difference > $tolerance} {
            lappend misses "$name $side: $got ps against $want ps"
        }
    }
}
if {[dict size $figures] != [dict size $expected]} {
    lappend misses "[dict size $figures] figures against [dict size $expected]"
}

lassign [dict get $figures design] setup hold
lassign [dict get $expected design] project_setup project_hold
puts [format "%s: setup %s ps (project %s), hold %s ps (project %s), %d ports, largest difference %.3f ps" \
          [file tail $sdc] $setup $project_setup $hold $project_hold [expr {[dict size $figures] - 1}] $largest]
if {[llength $misses]} {
    puts "MISMATCH [file tail $sdc]: [llength $misses] figures differ by more than $tolerance ps"
    foreach miss [lrange $misses 0 19] {
        puts "  $miss"
    }
    exit 1
}
