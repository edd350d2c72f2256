# Change script of the quorum bit 4 ECO for flow/scripts/eco_route.tcl, sourced with the
# routed base open. The form is the one that eco/patch_form.py checks against the RTL patch.
set block [ord::get_db_block]
set db [ord::get_db]

# Names in the database escape the brackets of bus bits.
proc odb_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {name} {
    return [string map {\\[ [ \\] ]} $name]
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet [odb_name $name]]
    if {$net eq "NULL"} {
        utl::error FLW 130 "No net $name."
    }
    return $net
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 131 "[$inst getName]/$pin is not connected."
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    utl::error FLW 132 "[$net getName] has no driver."
}

proc expect_master {inst pattern} {
    if {![string match $pattern [[$inst getMaster] getName]]} {
        utl::error FLW 133 "[$inst getName] is a [[$inst getMaster] getName], not $pattern."
    }
}

proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] [odb_name $name]]
}

proc connect {inst pins} {
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
}

# A new cell starts on top of the cell it belongs beside, and the legalizer of eco_route.tcl
# moves it to the nearest free sites.
proc new_cell {master name beside pins} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] [odb_name $name]]
    $inst setLocation {*}[$beside getLocation]
    $inst setPlacementStatus PLACED
    connect $inst $pins
    return $inst
}

# REGISTERS BY RTL NAME

set registers {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set name [plain_name [lindex [split [$inst getName] \$] 0]]
        if {[dict exists $registers $name]} {
            utl::error FLW 134 "Two flops hold register $name."
        }
        dict set registers $name $inst
    }
}

proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        utl::error FLW 135 "No flop holds register $name."
    }
    return [dict get $registers $name]
}

# The load on a flop's QN that carries its scan output on to the next flop of the chain, either
# that flop's SI or a hold buffer in front of it.
proc leads_to_scan_input {iterm depth} {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        return 1
    }
    set inst [$iterm getInst]
    if {$depth == 0 || ![string match BUF* [[$inst getMaster] getName]]} {
        return 0
    }
    set loads [[$inst findITerm Y] getNet]
    if {$loads eq "NULL"} {
        return 0
    }
    foreach load [$loads getITerms] {
        if {[$load isInputSignal] && ![leads_to_scan_input $load [expr {$depth - 1}]]} {
            return 0
        }
    }
    return 1
}

proc scan_load {flop} {
    set found {}
    foreach iterm [[pin_net $flop QN] getITerms] {
        if {[$iterm isInputSignal] && [leads_to_scan_input $iterm 3]} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 136 "The scan output of [$flop getName] has [llength $found] paths to a next flop."
    }
    return [lindex $found 0]
}

# The new flop goes into the chain right behind its neighbour, so the hop to the next flop keeps
# its hold buffers.
proc stitch_behind {flop neighbour} {
    set next [scan_load $neighbour]
    $next disconnect
    $next connect [pin_net $flop QN]
    connect $flop [list SI [pin_net $neighbour QN] SE [pin_net $neighbour SE]]
}

# A net that carries a register's true value, from the flop's QN through one inverter or more.
proc positive_net {name} {
    set net [[ord::get_db_block] findNet [odb_name $name]]
    if {$net eq "NULL"} {
        return NULL
    }
    set qn [pin_net [register $name] QN]
    set inversions 0
    while {$net ne $qn} {
        set inst [[driver $net] getInst]
        set master [[$inst getMaster] getName]
        if {[string match INV* $master]} {
            incr inversions
        } elseif {![string match BUF* $master]} {
            return NULL
        }
        set net [pin_net $inst A]
    }
    return [expr {$inversions % 2 == 1 ? [[ord::get_db_block] findNet [odb_name $name]] : "NULL"}]
}

# SPARE GATES

# spares.tcl names every spare spare_slotN_KIND_SERIAL and ties its inputs low. The tie nets
# are dont_touch and are released while the spares are rewired.
set spares {}
set tie_nets {}
set spare_ties {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_slot(\d)_([A-Z0-9]+)_\d+$} [$inst getName] -> slot kind]} {
        continue
    }
    dict lappend spares $slot,$kind $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            dict set tie_nets [[$iterm getNet] getName] [$iterm getNet]
            dict set spare_ties [$inst getName] [$iterm getNet]
        }
    }
}
dict for {name net} $tie_nets {
    $net setDoNotTouch 0
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

proc centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [location $inst] ix iy
        incr x $ix
        incr y $iy
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# The nearest free spare of the kind in the slot's region takes the gate.
proc spare_gate {slot kind near pins} {
    global spares used
    lassign $near x y
    set best ""
    set best_distance 0
    foreach inst [dict get $spares $slot,$kind] {
        if {[dict exists $used [$inst getName]]} {
            continue
        }
        lassign [location $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 137 "Slot $slot has no free $kind spare."
    }
    dict set used [$best getName] $kind
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
        }
    }
    connect $best $pins
    return $best
}
set used {}

# A spare on the fire paths takes the SLVT cell of its footprint, because the patch spends the
# margin that the base kept on those paths.
proc low_vt {inst} {
    set master [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] _ASAP7_75t_SL]
    $inst swapMaster [[ord::get_db] findMaster $master]
    return $inst
}

# BIT 4 OF QUORUM

# The bit copies the write of bit 3, which also resets to 0: OA211 (write data or no write,
# kept value or write, reset) with a NAND2 for the kept value.
set quorum3 [register {u_cfg/quorum[3]}]
set write_mux [[driver [pin_net $quorum3 D]] getInst]
expect_master $write_mux OA211*
set keep_gate [[driver [pin_net $write_mux B]] getInst]
expect_master $keep_gate NAND2*
if {[pin_net $keep_gate A] ne [pin_net $quorum3 QN] || [pin_net $keep_gate B] ne [pin_net $write_mux A2]} {
    utl::error FLW 138 "The write of quorum\[3\] has another form."
}
set no_write [pin_net $write_mux A2]
set config_reset [pin_net $write_mux C]

set quorum4_n [new_net u_cfg/eco_quorum4_n]
set quorum4_keep [new_net u_cfg/eco_quorum4_keep]
set quorum4_next [new_net u_cfg/eco_quorum4_next]
set quorum4 [new_cell SDFHx1_ASAP7_75t_L {u_cfg/quorum[4]$_SDFFE_PN0P_} $quorum3 \
    [list CLK [pin_net $quorum3 CLK] D $quorum4_next QN $quorum4_n]]
new_cell NAND2x1_ASAP7_75t_R u_cfg/eco_quorum4_keep_gate $quorum3 [list A $quorum4_n B $no_write Y $quorum4_keep]
new_cell OA211x2_ASAP7_75t_R u_cfg/eco_quorum4_write $quorum3 \
    [list A1 [find_net {access_data[4]}] A2 $no_write B $quorum4_keep C $config_reset Y $quorum4_next]
stitch_behind $quorum4 $quorum3

# READ-BACK OF BIT 4

# Bit 4 of the response reads the parity count (address 1) or, now, the quorum (address 0):
# AO32 (parity bit, address bit 0, register read) or (index data, index read pending). The
# quorum term is added behind it with a NOR2 and an AO21 on the same select. Both go beside the
# AO32, not at the response flop, because the AO32 sits about 80 um from that flop and its
# repair buffer carries the long wire.
set response4 [register {u_cfg/cfg_rdata[4]}]
set net [pin_net $response4 D]
set response_gate [[driver $net] getInst]
while {[string match BUF* [[$response_gate getMaster] getName]]} {
    set net [pin_net $response_gate A]
    set response_gate [[driver $net] getInst]
}
expect_master $response_gate AO32*
set address0 [pin_net $response_gate A2]
set register_read [pin_net $response_gate A3]

set readback_base [new_net u_cfg/eco_readback4_base]
set readback_quorum [new_net u_cfg/eco_readback4_quorum]
[$response_gate findITerm Y] disconnect
[$response_gate findITerm Y] connect $readback_base
new_cell NOR2x1_ASAP7_75t_R u_cfg/eco_readback4_quorum_gate $response_gate [list A $quorum4_n B $address0 Y $readback_quorum]
new_cell AO21x1_ASAP7_75t_R u_cfg/eco_readback4 $response_gate \
    [list A1 $readback_quorum A2 $register_read B $readback_base Y $net]

# BIT 4 OF THE QUORUM IN USE

# The bit copies the load of bit 3: OA211 (value in use or take, quorum or no take, reset). It
# is clocked from bit 3's leaf and goes into chain 0 behind update_layer[1], a flop of the same
# leaf, so that the four chains stay within one flop of each other as the stitching left them.
set active3 [register {quorum_active[3]}]
set load_mux [[driver [pin_net $active3 D]] getInst]
expect_master $load_mux OA211*
set keep_gate [[driver [pin_net $load_mux B]] getInst]
expect_master $keep_gate NAND2*
if {[pin_net $keep_gate B] ne [pin_net $load_mux A2]} {
    utl::error FLW 139 "The load of quorum_active\[3\] has another form."
}
set take [pin_net $load_mux A2]
set active_reset [pin_net $load_mux C]
set neighbour [register {update_layer[1]}]
if {[pin_net $neighbour CLK] ne [pin_net $active3 CLK]} {
    utl::error FLW 140 "update_layer\[1\] is not on the clock leaf of quorum_active\[3\]."
}

# The quorum register sits about 90 um north of the quorum in use, too far for the scan flop's
# QN to drive within the slew limit, so a buffer beside the register takes that load.
set quorum4_n_active [new_net u_cfg/eco_quorum4_n_active]
new_cell BUFx4f_ASAP7_75t_L u_cfg/eco_quorum4_buffer $quorum4 [list A $quorum4_n Y $quorum4_n_active]

set active4_n [new_net eco_quorum_active4_n]
set active4 [new_net eco_quorum_active4]
set active4_keep [new_net eco_quorum_active4_keep]
set active4_next [new_net eco_quorum_active4_next]
set active4_flop [new_cell SDFHx1_ASAP7_75t_L {quorum_active[4]$_SDFFE_PN0P_} $active3 \
    [list CLK [pin_net $active3 CLK] D $active4_next QN $active4_n]]
new_cell INVx1_ASAP7_75t_R eco_quorum_active4_inverter $active3 [list A $active4_n Y $active4]
new_cell NAND2x1_ASAP7_75t_R eco_quorum_active4_keep_gate $active3 [list A $quorum4_n_active B $take Y $active4_keep]
new_cell OA211x2_ASAP7_75t_R eco_quorum_active4_load $active3 \
    [list A1 $active4 A2 $take B $active4_keep C $active_reset Y $active4_next]
stitch_behind $active4_flop $neighbour

# BROADCAST TO THE SLOTS

# Each slot inverts the quorum bits again where it uses them, so the patch adds one load, a
# buffer beside the flop, to each register's QN. The base's positive nets feed the compare
# bits, which are on the fire paths.
set broadcast {}
foreach name {quorum_active[0] quorum_active[1] quorum_active[2] quorum_active[3] update_layer[1] update_layer[2]} {
    set flop [register $name]
    set net [new_net eco_[string map {[ "" ] ""} $name]_n]
    new_cell BUFx12f_ASAP7_75t_L eco_[string map {[ "" ] ""} $name]_buffer $flop [list A [pin_net $flop QN] Y $net]
    dict set broadcast $name $net
}
set net [new_net eco_quorum_active4_n_slots]
new_cell BUFx12f_ASAP7_75t_L eco_quorum_active4_buffer $active3 [list A $active4_n Y $net]
dict set broadcast {quorum_active[4]} $net

# SLOTS

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [string match INV* [[$inst getMaster] getName]]
}

# The chain that carries a fire signal from its gate to the named net, through buffers and
# inverters: a list of net and polarity pairs from the gate's own net to fire[p], where
# polarity 0 marks a net that carries the inverted signal.
proc fire_chain {net} {
    set polarity 1
    set chain [list [list $net $polarity]]
    while 1 {
        set inst [[driver $net] getInst]
        if {[is_inverter $inst]} {
            set polarity [expr {!$polarity}]
        } elseif {![is_buffer $inst]} {
            break
        }
        set net [pin_net $inst A]
        set chain [linsert $chain 0 [list $net $polarity]]
    }
    return $chain
}

# Every reader of a fire signal below a net, through buffers and inverters, as pairs of the
# reading pin and its polarity.
proc fire_readers {net polarity} {
    set readers {}
    set nets [list [list $net $polarity]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        lassign [lindex $nets $index] net polarity
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst] || [is_inverter $inst]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets [list $output [expr {[is_inverter $inst] ? !$polarity : $polarity}]]
                }
            } else {
                lappend readers [list $iterm $polarity]
            }
        }
    }
    return $readers
}

proc reader_names {readers} {
    return [lsort [lmap reader $readers {
        lassign $reader iterm polarity
        list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $polarity
    }]]
}

# The pins that a fire signal's tree feeds and that the change moves: gate inputs below the
# named chain and its buffers, and inverters as a whole, each with its polarity.
proc fire_loads_to_move {chain} {
    set chain_cells {}
    foreach link [lrange $chain 1 end] {
        dict set chain_cells [[[driver [lindex $link 0]] getInst] getName] 1
    }
    set loads {}
    set nets $chain
    for {set index 0} {$index < [llength $nets]} {incr index} {
        lassign [lindex $nets $index] net polarity
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [dict exists $chain_cells [$inst getName]]} {
                continue
            }
            if {[is_buffer $inst]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets [list $output $polarity]
                }
            } else {
                lappend loads [list $iterm $polarity]
            }
        }
    }
    return $loads
}

proc loads_registers_only {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && ![string match SDFH* [[[$load getInst] getMaster] getName]]} {
                return 0
            }
        }
    }
    return 1
}
set fire_loads {}
set fire_inverters 0

for {set slot 0} {$slot < 8} {incr slot} {
    set prefix "g_slot\[$slot\].u_slot"
    set region [centre [concat {*}[lmap kind {NOR2 AO21 AND3} {dict get $spares $slot,$kind}]]]

    # Shared by the slot: the quorum bits, valid and the late-fire enable
    # valid & q4 & ~q3 & (q2 | q1 | q0) & layer 0 or 1.
    set quorum4_allowed [new_net $prefix/eco_quorum\[4\]]
    spare_gate $slot INV $region [list A [dict get $broadcast {quorum_active[4]}] Y $quorum4_allowed]

    # Quorum bits 0 to 2 feed a NOR2 in every pattern. Each is inverted once for patterns 0 to
    # 3 and once for 4 to 7, beside those patterns' compare logic, because one spare inverter
    # for all eight is too slow on the compare paths.
    set quorum {}
    for {set half 0} {$half < 2} {incr half} {
        set drivers {}
        for {set p [expr {4 * $half}]} {$p < 4 * $half + 4} {incr p} {
            lappend drivers [[driver [find_net $prefix/g_fire\[$p\].compare\[0\]]] getInst]
        }
        foreach bit {0 1 2} {
            set net [new_net $prefix/eco_quorum_half$half\[$bit\]]
            spare_gate $slot INV [centre $drivers] [list A [dict get $broadcast quorum_active\[$bit\]] Y $net]
            dict set quorum $half,$bit $net
        }
    }
    set valid [positive_net $prefix/update_valid]
    if {$valid eq "NULL"} {
        set valid [new_net $prefix/eco_valid]
        spare_gate $slot INV $region [list A [pin_net [register $prefix/update_valid] QN] Y $valid]
    }
    set low_layer [new_net $prefix/eco_low_layer]
    spare_gate $slot AND2 $region [list A [dict get $broadcast {update_layer[1]}] B [dict get $broadcast {update_layer[2]}] Y $low_layer]
    set nonzero [new_net $prefix/eco_quorum_nonzero]
    spare_gate $slot NAND3 $region [list A [dict get $broadcast {quorum_active[0]}] B [dict get $broadcast {quorum_active[1]}] \
        C [dict get $broadcast {quorum_active[2]}] Y $nonzero]
    # The enable takes q4 from an inverter of its own, which keeps the eight loads of the
    # allowed terms off the late-fire path.
    set quorum4_late [new_net $prefix/eco_quorum4_late]
    spare_gate $slot INV $region [list A [dict get $broadcast {quorum_active[4]}] Y $quorum4_late]
    set enable [new_net $prefix/eco_late_valid]
    low_vt [spare_gate $slot AND3 $region [list A $valid B $quorum4_late C [dict get $broadcast {quorum_active[3]}] Y $enable]]
    set shared [new_net $prefix/eco_late_enable]
    low_vt [spare_gate $slot AND3 $region [list A $enable B $nonzero C $low_layer Y $shared]]

    set fire_nets {}
    for {set p 0} {$p < 8} {incr p} {
        dict set fire_nets $p [find_net $prefix/fire\[$p\]]
    }

    for {set p 0} {$p < 8} {incr p} {
        set fire [dict get $fire_nets $p]
        set compare {}
        foreach bit {0 1 2} {
            lappend compare [find_net $prefix/g_fire\[$p\].compare\[$bit\]]
        }
        set near [location [[driver [lindex $compare 0]] getInst]]
        set bit0_n [pin_net [register $prefix/update_bits\[[expr {8 * $p}]\]] QN]
        set bit1_n [pin_net [register $prefix/update_bits\[[expr {8 * $p + 1}]\]] QN]
        set newly_n [pin_net [register $prefix/update_newly\[$p\]] QN]
        set name $prefix/eco_pattern$p

        # count[2:0] > quorum[2:0] from the compare bits
        set greater {}
        foreach bit {0 1 2} {
            set net [new_net ${name}_greater$bit]
            low_vt [spare_gate $slot NOR2 $near [list A [lindex $compare $bit] B [dict get $quorum [expr {$p / 4}],$bit] Y $net]]
            lappend greater $net
        }
        set above_low [new_net ${name}_above_low]
        low_vt [spare_gate $slot AO21 $near [list A1 [lindex $compare 1] A2 [lindex $greater 0] B [lindex $greater 1] Y $above_low]]
        set above [new_net ${name}_above]
        set above_gate [low_vt [spare_gate $slot AO21 $near [list A1 [lindex $compare 2] A2 $above_low B [lindex $greater 2] Y $above]]]

        # The new fire net takes over the old one's loads in the queue, some way from the spare
        # rows, which a spare AO21x1 drives too slowly. Its gate is a new AO21x2 beside the
        # patch's own gates, in SLVT like the spares on the fire paths.
        set fire_new [new_net $prefix/road_fire\[$p\]]
        set fire_gate [new_cell AO21x2_ASAP7_75t_SL $prefix/eco_road_fire$p $above_gate [list Y $fire_new]]

        # bit 4 clear, or layer 0 or 1 hit
        set allowed [new_net ${name}_allowed]
        spare_gate $slot NAND3 $near [list A $quorum4_allowed B $bit0_n C $bit1_n Y $allowed]
        set kept [new_net ${name}_kept]
        set kept_gate [low_vt [spare_gate $slot AND2 $near [list B $allowed Y $kept]]]

        # newly set, not both low layers, late fire enabled
        set not_both [new_net ${name}_not_both]
        spare_gate $slot OR2 $near [list A $bit0_n B $bit1_n Y $not_both]
        set newly [new_net ${name}_newly]
        spare_gate $slot INV [location [register $prefix/update_newly\[$p\]]] [list A $newly_n Y $newly]
        set late [new_net ${name}_late]
        low_vt [spare_gate $slot AND3 $near [list A $newly B $not_both C $shared Y $late]]

        # Every reader of the old fire signal moves to the new one, wherever it hangs below the
        # fire gate, because synthesis and repair leave copies of the signal, some of them
        # inverted, on unnamed nets beside fire[p]. The chain from the gate to fire[p] stays for
        # the kept fire, and the other buffers of the tree are left without loads, since the
        # frozen placement keeps every base cell. An inverter of the tree moves as a whole, and
        # a reader of an inverted net of the chain takes a new inverter of the new signal.
        set chain [fire_chain $fire]
        lassign [lindex $chain 0] root root_polarity
        set readers [fire_readers $root $root_polarity]
        set entries {}
        set direct {}
        set inverted {}
        foreach load [fire_loads_to_move $chain] {
            lassign $load iterm polarity
            set inst [$iterm getInst]
            if {!$polarity} {
                lappend inverted $iterm
            } elseif {![is_inverter $inst] && [loads_registers_only $inst]} {
                lappend entries $iterm
            } else {
                lappend direct $iterm
            }
        }
        foreach iterm $direct {
            $iterm disconnect
            $iterm connect $fire_new
        }

        # The queue entries' mask inputs have most of a cycle to spare. A spare AO21 with its
        # AND inputs left on the tie net buffers them, which takes their loads and wires off the
        # new fire gate.
        set fire_entries ""
        if {[llength $entries] > 0} {
            set fire_entries [new_net $prefix/eco_road_fire_entries$p]
            set entry_buffer [low_vt [spare_gate $slot AO21 [centre [lmap iterm $entries {$iterm getInst}]] \
                [list B $fire_new Y $fire_entries]]]
            set tie [dict get $spare_ties [$entry_buffer getName]]
            connect $entry_buffer [list A1 $tie A2 $tie]
            foreach iterm $entries {
                $iterm disconnect
                $iterm connect $fire_entries
            }
        }

        if {[llength $inverted] > 0} {
            set fire_inverted [new_net $prefix/eco_road_fire_n$p]
            set inverter [new_cell INVx2_ASAP7_75t_SL $prefix/eco_road_fire_inverter$p $fire_gate \
                [list A $fire_new Y $fire_inverted]]
            $inverter setLocation {*}[centre [lmap iterm $inverted {$iterm getInst}]]
            foreach iterm $inverted {
                $iterm disconnect
                $iterm connect $fire_inverted
            }
            incr fire_inverters
        }
        dict set fire_loads $fire_new [expr {[llength $direct] + [llength $entries] + [llength $inverted]}]
        connect $kept_gate [list A $fire]
        connect $fire_gate [list A1 $above A2 $late B $kept]

        # The old fire signal must now reach only the kept fire, and the new one every reader
        # that the old one had, in the same polarity.
        set old_readers [reader_names [fire_readers $root $root_polarity]]
        if {$old_readers ne [list [list [$kept_gate getName]/A 1]]} {
            utl::error FLW 143 "[$fire getName] still reaches $old_readers."
        }
        set new_readers [fire_readers $fire_new 1]
        if {$fire_entries ne ""} {
            set new_readers [lsearch -all -inline -not -index 0 $new_readers [$entry_buffer findITerm B]]
            lappend new_readers {*}[fire_readers $fire_entries 1]
        }
        if {[reader_names $new_readers] ne [reader_names $readers]} {
            utl::error FLW 144 "[$fire_new getName] reaches another set of readers than [$fire getName] did."
        }
    }
}

# SUMMARY

dict for {name net} $tie_nets {
    $net setDoNotTouch 1
}
set by_kind {}
dict for {name kind} $used {
    dict incr by_kind $kind
}
utl::info FLW 141 "[dict size $used] spare gates rewired: $by_kind."
utl::info FLW 142 "[tcl::mathop::+ {*}[dict values $fire_loads]] fire loads moved to the new fire nets, through $fire_inverters new inverters."
global_connect
