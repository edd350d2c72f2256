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

source flow/scripts/port_cone.tcl

set moved 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || $name eq "clk" || [string match scan_* $name] || [$bterm getNet] eq "NULL"} {
        continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    foreach inst [concat {*}[port_register_cone $bterm]] {
        set width [[$inst getMaster] getWidth]
        set x [expr {[$core xMin] + (($pin_x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
        set y [expr {[$core yMax] - (1 + $moved % 3) * $row_height}]
        $inst setLocation $x $y
        incr moved
    }
}
utl::info FLW 50 "Moved $moved port registers and the cells before them under their pins."
