read_db $::env(CHECK_DB)

# Turn the first index SRAM by 180 degrees in place, so that its pins face east and down.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setPlacementStatus FIRM
        break
    }
}

write_db $::env(ROTATED_DB)
