source scripts/handoff/libraries.tcl
source scripts/handoff/slack.tcl
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# PROJECT CONSTRAINTS

# The budgets are placed against the register nearest the mean clock arrival at this corner,
# so every corner gets a file of its own.
set ::clock_tree_built 1
set project_sdc $::env(HANDOFF_PROJECT_SDC)
utl::teeStringBegin
read_sdc $project_sdc
set messages [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) STA-\d+\][^\n]*} $messages line]} {
    utl::error FLW 120 "$project_sdc does not read cleanly: $line"
}

set figures [slack_figures]
set file [open $::env(HANDOFF_FIGURES) w]
puts $file $figures
close $file
lassign [dict get $figures design] setup hold
utl::info FLW 121 "$project_sdc at $corner: worst setup $setup ps, hold $hold ps, [expr {[dict size $figures] - 1}] ports"

# RESOLVED CONSTRAINTS

set sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp -digits 6 $sdc

set file [open $sdc]
set text [read $file]
close $file
if {[regexp -line {^.*\m(source|at_mean_arrival|mean_clock_arrival)\M.*$} $text line]} {
    utl::error FLW 122 "$sdc still depends on the sign-off installation: $line"
}
set budgets [regexp -all -line {^set_(input|output)_delay } $text]
if {$budgets == 0} {
    utl::error FLW 123 "$sdc has no port budget"
}
utl::info FLW 124 "$sdc: $budgets port budgets, [regexp -all -line {^set_(input|output)_delay .*-reference_pin } $text] of them against a register clock pin"
