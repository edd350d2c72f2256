set block [ord::get_db_block]

# CHAIN ORDER

# The flops are split by height into one band for each chain, of equal length. Each chain
# sweeps its band from west to east in columns, up one column and down the next, so that
# every link is short. The bank has the one clock, so no chain mixes clocks.
set column_width 10.0
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $inst]
    }
}
set flops [lsort -real -index 1 $flops]
set flop_count [llength $flops]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $flop_count / $scan_chains}]
    set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
    set ordered {}
    foreach flop [lrange $flops $first $last] {
        lassign $flop x y inst
        set column [expr {int($x / $column_width)}]
        set height [expr {$column % 2 ? -$y : $y}]
        lappend ordered [list $column $height $inst]
    }
    set ordered [lmap entry [lsort -index 0 -integer [lsort -real -index 1 $ordered]] {lindex $entry 2}]

    # STITCH

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set link [$scan_in getNet]
    if {$link eq "NULL"} {
        set link [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $link
    }
    foreach inst $ordered {
        [$inst findITerm SI] connect $link
        set output [$inst findITerm QN]
        set link [$output getNet]
        if {$link eq "NULL"} {
            set link [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $link
        }
    }

    # The RTL ties every scan output low. The tie is cut off here and removed once it drives
    # nothing else.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
            set tie [[lindex [$tied getITerms] 0] getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $tied
            }
        }
    }
    $scan_out connect $link
    utl::info FLW 20 "Scan chain $chain: [llength $ordered] flops, scan_in\[$chain\] to scan_out\[$chain\]."
}
