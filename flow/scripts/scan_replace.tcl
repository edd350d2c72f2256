source flow/pr_bank/settings.tcl
source flow/scripts/libraries.tcl
read_db $::env(BANK_DIR)/2_3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# FLOP SWAP

# Every DFFHQN becomes the SDFH of the same drive and threshold voltage, under the same name.
# Both have only QN, so D, CLK and QN keep their nets. odb cannot swap masters whose pins
# differ, so each flop is made afresh.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavor]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
utl::info FLW 10 "Replaced $swapped flops by scan flops."

# Any other register, SRAMs aside, would be left out of the chains.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        utl::error FLW 11 "[$inst getName] ([$master getName]) has no scan flop"
    }
}

global_connect
write_db $::env(BANK_DIR)/2_4_scan.odb
