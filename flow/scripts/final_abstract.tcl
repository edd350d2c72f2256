source flow/pr_bank/settings.tcl
source flow/scripts/libraries.tcl
read_db $::env(BANK_DIR)/6_final.odb

# The views are written from the routed database with its extracted parasitics and the built
# tree, without port drivers and in one session a corner, as for the placed abstract.
set ::abstract_view 1
set ::clock_tree_built 1
source flow/scripts/constraints.tcl
read_spef $::env(BANK_DIR)/6_final.spef

set views $::env(BANK_DIR)/views
file mkdir $views
set view $views/pr_bank_$corners.lib
write_timing_model -library_name pr_bank_$corners -cell_name pr_bank $view

# The supply ports are taken out of the view, so that its signal pins equal the LEF's.
set file [open $view]
set text [read $file]
close $file
regsub -all {\n *pin\("(VDD|VSS)"\) \{[^\}]*\}} $text "" text
set file [open $view w]
puts -nonewline $file $text
close $file
source flow/scripts/view_fold.tcl

write_abstract_lef -bloat_occupied_layers $views/pr_bank.lef

source flow/scripts/port_latency.tcl
write_port_latency $views/pr_bank_${corners}_clock.tcl

# The earliest clk-to-output arcs, in a view of their own (flow/scripts/view_min.tcl). It
# takes the derates away, so it comes last.
source flow/scripts/view_min.tcl
