source flow/pr_bank/settings.tcl
source flow/scripts/libraries.tcl
read_db $::env(BANK_DIR)/3_place.odb
source flow/scripts/constraints.tcl
estimate_parasitics -placement

file mkdir $::env(BANK_DIR)/reports
set report $::env(BANK_DIR)/reports/$mode.txt
set block [ord::get_db_block]

# SRAM PINS

proc macro_pins {master_name direction} {
    set pins {}
    foreach inst [get_cells -hierarchical -filter "ref_name == $master_name"] {
        lappend pins {*}[get_pins -of_objects $inst -filter "direction == $direction"]
    }
    return $pins
}

# One line for each SRAM: the worst path from its outputs to the given register pins.
proc report_from_macros {title master_name endpoints} {
    puts "$title"
    set names [lmap cell [get_cells -hierarchical -filter "ref_name == $master_name"] {get_full_name $cell}]
    foreach inst [lsort -dictionary $names] {
        set outputs [get_pins -of_objects [get_cells $inst] -filter "direction == output"]
        set path [find_timing_paths -from $outputs -to $endpoints -path_delay max]
        if {$path eq ""} {
            puts [format "  %-50s no constrained path" $inst]
            continue
        }
        puts [format "  %-50s %8.1f ps  to %s" $inst [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
}

utl::teeFileBegin $report

puts "MODE $mode, CORNER slow, placement parasitics"

# SUMMARY

report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min

set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "standard cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

# LOOPS

set slot_registers [get_pins [lsearch -all -inline -glob [lmap pin [all_registers -data_pins] {get_full_name $pin}] {g_slot*}]]
report_from_macros "Bitmap update loop, from each bitmap SRAM" fakeregfile_128x64 [all_registers -data_pins]
report_from_macros "Index gather, from each index SRAM to the slots" fakeram_256x128 $slot_registers
report_from_macros "Index read-back, from each index SRAM to any register" fakeram_256x128 [all_registers -data_pins]

report_checks -path_delay max -from [macro_pins fakeregfile_128x64 output] -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay max -to [macro_pins fakeregfile_128x64 input] -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay max -from [macro_pins fakeram_256x128 output] -to $slot_registers -format full_clock_expanded -fields {fanout cap slew} -digits 1

# WORST PATHS

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew} -digits 1

# ELECTRICAL

report_check_types -max_slew -max_capacitance -max_fanout -violators

utl::teeFileEnd
