source flow/pr_bank/settings.tcl
source flow/scripts/libraries.tcl

# The placed database gives the views for the top's synthesis and placement. The database after
# the tree gives views with the clock's insertion delay, so that the top's tree can be built
# before the partition is routed.
set stage 3_place
set views $::env(BANK_DIR)
if {[info exists ::env(ABSTRACT_STAGE)]} {
    set stage $::env(ABSTRACT_STAGE)
    set views $::env(BANK_DIR)/tree_views
    set ::clock_tree_built 1
}
file mkdir $views
read_db $::env(BANK_DIR)/$stage.odb

# The views are written as the routed ones are (final_abstract.tcl): without port drivers,
# since write_timing_model adds a driving cell into every arc, and in one session a corner,
# since with several corners loaded every view gets the slow clock to output.
set ::abstract_view 1
source flow/scripts/constraints.tcl

# The platform's set-up in the constraints gives clock wires about 51 ohm/um. The tree was
# built for M5, and the routed partition's clock arrives about 107 ps earlier than with the
# platform's value, so the views after the tree take M5 as well.
if {[info exists ::clock_tree_built]} {
    set_wire_rc -clock -layer M5
}
estimate_parasitics -placement

set view $views/pr_bank_$corners.lib
write_timing_model -library_name pr_bank_$corners -cell_name pr_bank $view

# write_timing_model lists the supply ports as signal inputs, where the LEF has power pins.
# They are taken out of the view, so that its signal pins equal the LEF's.
set file [open $view]
set text [read $file]
close $file
regsub -all {\n *pin\("(VDD|VSS)"\) \{[^\}]*\}} $text "" text
set file [open $view w]
puts -nonewline $file $text
close $file
source flow/scripts/view_fold.tcl

write_abstract_lef -bloat_occupied_layers $views/pr_bank.lef

if {[info exists ::clock_tree_built]} {
    source flow/scripts/port_latency.tcl
    write_port_latency $views/pr_bank_${corners}_clock.tcl
}

# The earliest clk-to-output arcs, in a view of their own. It takes the derates away, so it
# comes last.
source flow/scripts/view_min.tcl
