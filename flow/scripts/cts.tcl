source flow/pr_bank/settings.tcl
source flow/scripts/libraries.tcl
read_db $::env(BANK_DIR)/3_place.odb
source flow/scripts/constraints.tcl
set_dont_use $::env(BANK_DONT_USE)

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# CLOCK WIRES

# The platform's estimate for clock wires is a thin layer at about 51 ohm/um. The tree is
# routed on M4 to M6, so it is sized for M5 wire instead.
set clock_estimate_layer M5
set_wire_rc -clock -layer $clock_estimate_layer

# SRAM CLOCK PINS

# The tree builder would give the 16 SRAMs a macro tree of their own, balanced apart from the
# flops that exchange data with them. Their clock pins leave the clock net here and join the
# register tree after it is built.
set sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_clock_pins $iterm
    }
}
foreach iterm $sram_clock_pins {
    $iterm disconnect
}

# CLOCK TREE

clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
    -sink_clustering_size 10 -sink_clustering_max_diameter 20 -balance_levels -obstruction_aware

# TREE ADJUSTMENTS

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# The nets from a leaf up to the last one with a driving cell, or nothing for a leaf behind
# a clock gate.
proc path_to_root {net} {
    set path {}
    while {[set driver [clock_driver $net]] ne ""} {
        if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
            return {}
        }
        lappend path $net
        set net [clock_input_net [$driver getInst]]
    }
    return $path
}

# A new buffer on a tree net takes the given sink pins off their nets. It stands beside the
# net's driver unless told otherwise, so that a long wire to the sinks is on its own output
# and loads no shared branch. The buffer and its net must not share a name, because a SPEF
# reader then takes the net's nodes for pins of the buffer and drops the net's parasitics.
proc feed_from {source_net sinks name {location {}}} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] ${name}_buffer]
    if {$location eq {}} {
        set location [[[clock_driver $source_net] getInst] getLocation]
    }
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $net
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    return $net
}

set leaves {}
foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            set path [path_to_root $net]
            if {[llength $path]} {
                lappend leaves [list $path {*}[[clock_driver $net] getAvgXY]]
            }
            break
        }
    }
}

# Each SRAM gets a buffer beside its clock pin, fed from the branch three levels above the
# leaf nearest that pin, so that it is clocked no later than the flops around it. That covers
# part of the 50 ps of hold that the fakeram inputs need. Gated leaves are passed over,
# because the SRAMs are never gated.
set sram_clock_levels 3
set sram_pins {}
foreach iterm $sram_clock_pins {
    dict lappend sram_pins [$iterm getInst] $iterm
}
dict for {sram pins} $sram_pins {
    lassign [[lindex $pins 0] getAvgXY] found x y
    set nearest ""
    set nearest_distance inf
    foreach leaf $leaves {
        lassign $leaf path leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $nearest_distance && [llength $path] > $sram_clock_levels} {
            set nearest [lindex $path $sram_clock_levels]
            set nearest_distance $distance
        }
    }
    set name "clock_sram_[regsub -all {[^A-Za-z0-9]+} [$sram getName] _]"
    feed_from $nearest $pins $name [list [expr {$x - [ord::microns_to_dbu 2.0]}] $y]
    utl::info FLW 60 "[$sram getName] clocked by $name from [$nearest getName]."
}

# PORT REGISTER LEAVES

# The port registers lie in the pin band, about 80 um from the branches of the tree over the
# slot rows, and their leaves came out up to 100 ps later than the mean that the port budgets
# count from. The band's leaves of each branch are therefore fed from one level higher.
set band_clock_levels 2
set band_bottom [expr {[[$block getCoreArea] yMax] - [ord::microns_to_dbu $pin_band]}]
set band_groups {}
foreach leaf $leaves {
    lassign $leaf path leaf_x leaf_y
    if {$leaf_y > $band_bottom && [llength $path] > $band_clock_levels} {
        set leaf_buffer [[clock_driver [lindex $path 0]] getInst]
        dict lappend band_groups [lindex $path $band_clock_levels] [$leaf_buffer findITerm A]
    }
}
set group 0
dict for {source inputs} $band_groups {
    feed_from $source $inputs clock_band_$group
    utl::info FLW 61 "[llength $inputs] band leaves fed by clock_band_$group from [$source getName]."
    incr group
}

# The new feeds are long, so they get repeaters like the rest of the tree.
repair_clock_nets

# Legalize the tree buffers before the timing is read again.
set_placement_padding -global -left 0 -right 0
detailed_placement

# CONSTRAINTS AFTER THE TREE

# The port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
source flow/scripts/constraints.tcl
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR

# The margins cover routing and the few picoseconds by which hold inside the bank reads worse
# when the top is timed flat.
set setup_margin 20
set hold_margin 15
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40

# DETAILED PLACEMENT

detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY CHECK

global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}
source flow/scripts/supply_check.tcl

# REPORTS

estimate_parasitics -placement
if {![check_setup -verbose]} {
    utl::error FLW 2 "check_setup found unconstrained or unclocked logic"
}
report_design_area
report_clock_skew
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -format end
    report_checks -path_delay min -scenes $corner -format end
}
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(BANK_DIR)/4_cts.odb
