source flow/pr_bank/settings.tcl
source flow/scripts/libraries.tcl
read_db $::env(BANK_DIR)/3_place.odb

# The views are written without port drivers, since write_timing_model adds a driving cell into
# every arc, and in one session a corner, since with several corners loaded every view gets
# the slow clock to output.
set ::abstract_view 1
source flow/scripts/constraints.tcl
estimate_parasitics -placement

set view $::env(BANK_DIR)/pr_bank_$corners.lib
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

write_abstract_lef -bloat_occupied_layers $::env(BANK_DIR)/pr_bank.lef
