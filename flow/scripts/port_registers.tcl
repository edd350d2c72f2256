# PORT REGISTERS

# Every functional port is registered close to its pin, because the top's budget for the
# crossing assumes it. After global placement each port register, with any reset gate or
# repeater before it, is moved right under its pin, in three staggered rows so that
# neighbours do not collide, and the legalizer then settles them. The scan ports are left to
# the chain order.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set site_width [[$row getSite] getWidth]

# The registers that an input port loads, through the repeaters and reset gates that synthesis
# and placement put in between, or that drive an output port through repeaters. The cells on
# the way are returned after the registers.
proc port_cone {bterm} {
    set registers {}
    set passed {}
    set nets [list [$bterm getNet]]
    for {set level 0} {$level < 6} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set input [expr {[$bterm getIoType] eq "INPUT"}]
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

set moved 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || $name eq "clk" || [string match scan_* $name] || [$bterm getNet] eq "NULL"} {
        continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    foreach inst [concat {*}[port_cone $bterm]] {
        set width [[$inst getMaster] getWidth]
        set x [expr {[$core xMin] + (($pin_x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
        set y [expr {[$core yMax] - (1 + $moved % 3) * $row_height}]
        $inst setLocation $x $y
        incr moved
    }
}
utl::info FLW 50 "Moved $moved port registers and the cells before them under their pins."
