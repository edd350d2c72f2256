# check_power_grid follows shapes only, so it passes an instance whose supply pin is on no
# net. Every supply pin is checked here.
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        set net [$iterm getNet]
        if {($kind eq "POWER" && ($net eq "NULL" || [$net getName] ne "VDD"))
            || ($kind eq "GROUND" && ($net eq "NULL" || [$net getName] ne "VSS"))} {
            utl::warn FLW 40 "[$inst getName]/[[$iterm getMTerm] getName] is not on its supply net"
            incr floating
        }
    }
}
if {$floating} {
    utl::error FLW 41 "$floating supply pins are not connected"
}
