source flow/pr_bank/settings.tcl
source flow/scripts/libraries.tcl
read_db $::env(BANK_DIR)/5_2_route.odb
set ::clock_tree_built 1
source flow/scripts/constraints.tcl
set_dont_use $::env(BANK_DONT_USE)
set block [ord::get_db_block]

# EXTRACTION

# Hold is judged on the routed wires, because the global-route estimate read up to 17 ps
# better than sign-off on the first routed partition. The SPEF comes from a session of its own
# (extract.tcl): extracting here dropped the router's patches from the database, and the
# incremental route then found 315,253 violations at 30% of its first iteration.
foreach corner $corners {
    read_spef -corner $corner $::env(BANK_DIR)/eco/5_2_route.spef
}

# The port budgets count from the mean clock arrival, which moves with the extracted tree.
source flow/scripts/constraints.tcl
report_worst_slack -max
report_worst_slack -min

# HOLD REPAIR

# Only buffers are added. Every placed cell is locked while they are legalized, so nothing
# that is routed moves.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
global_route -start_incremental
repair_timing -hold -hold_margin 10 -max_buffer_percent 5

set added {}
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
utl::info FLW 70 "[llength $added] cells added by the hold repair."

# REROUTE

# The nets on the new buffers lose their wires and are routed again, the rest keep theirs.
set touched {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 71 "[dict size $touched] nets routed again."
global_route -end_incremental
if {[llength $added]} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
    detailed_route -output_drc $::env(BANK_DIR)/reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
    check_antennas -report_file $::env(BANK_DIR)/reports/eco_antennas.rpt
}

global_connect
source flow/scripts/supply_check.tcl

write_db $::env(BANK_DIR)/5_3_timing_eco.odb
