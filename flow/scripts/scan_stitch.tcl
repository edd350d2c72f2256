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

    # The RTL ties every scan output low, through a tie cell and often a buffer. The port is
    # cut off that net, and the dead cells and nets are removed back to the tie, because a net
    # left with the port's name would be written out as a second driver of the port.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set dead [$scan_out getNet]
    if {$dead ne "NULL"} {
        $scan_out disconnect
    }
    while {$dead ne "NULL" && [llength [$dead getBTerms]] == 0 && [llength [$dead getITerms]] == 1} {
        set driver [[lindex [$dead getITerms] 0] getInst]
        set master [[$driver getMaster] getName]
        if {![string match TIE* $master] && ![string match BUF* $master]} {
            break
        }
        set upstream "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set upstream [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $dead
        set dead $upstream
    }
    $scan_out connect $link
    utl::info FLW 20 "Scan chain $chain: [llength $ordered] flops, scan_in\[$chain\] to scan_out\[$chain\]."
}
