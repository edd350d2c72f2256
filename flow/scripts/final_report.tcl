source flow/pr_bank/settings.tcl
source flow/scripts/libraries.tcl
read_db $::env(BANK_DIR)/6_final.odb
set ::clock_tree_built 1
source flow/scripts/constraints.tcl
foreach corner $corners {
    read_spef -corner $corner $::env(BANK_DIR)/6_final.spef
}

file mkdir $::env(BANK_DIR)/reports
set block [ord::get_db_block]
utl::teeFileBegin $::env(BANK_DIR)/reports/final_$mode.txt

puts "MODE $mode, extracted parasitics, propagated clock"

# SLACK BY CORNER

foreach corner $corners {
    puts "CORNER $corner"
    report_checks -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 -format end
}
report_tns
report_tns -min

# CELLS

report_design_area
set cells 0
set slvt 0
set spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
    if {[string match spare_* [$inst getName]]} {
        incr spares
    }
}
puts [format "standard cells %d, SLVT %d (%.1f%%), spare gates %d" $cells $slvt [expr {100.0 * $slvt / $cells}] $spares]

# CLOCK

report_clock_skew
foreach corner $corners {
    lassign [::clock_arrival::measure clk] name pins means
    puts [format "mean clock arrival at %s: %.1f ps" $corner [expr {[dict get $means $corner] * 1e12}]]
}

# WORST PATHS

foreach corner $corners {
    report_checks -path_delay max -scenes $corner -format full_clock_expanded -fields {fanout cap slew} -digits 1
    report_checks -path_delay min -scenes $corner -format full_clock_expanded -fields {fanout cap slew} -digits 1
}

# ELECTRICAL

report_check_types -max_slew -max_capacitance -max_fanout -violators

utl::teeFileEnd
