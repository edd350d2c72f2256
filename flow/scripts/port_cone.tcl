# PORT CONES

# The registers that a functional port loads, through the repeaters and reset gates that
# synthesis and placement put in between, or that drive an output port through repeaters, at
# most DEPTH cells away. The cells on the way are returned too, as a second list.
proc port_register_cone {bterm {depth 6}} {
    set registers {}
    set passed {}
    set nets [list [$bterm getNet]]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                    continue
                }
                if {[string match SDFH* [$master getName]]} {
                    lappend registers $inst
                    continue
                }
                if {[$master isSequential] || [$master isBlock] || (!$input && ![regexp {^(BUF|INV|HB)} [$master getName]])} {
                    continue
                }
                lappend passed $inst
                foreach other [$inst getITerms] {
                    set onward [expr {$input ? [$other isOutputSignal] : [$other isInputSignal]}]
                    if {$onward && [$other getNet] ne "NULL"} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return [list $registers $passed]
}
