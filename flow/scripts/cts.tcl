source flow/pr_bank/settings.tcl
source flow/scripts/libraries.tcl
read_db $::env(BANK_DIR)/3_place.odb
source flow/scripts/constraints.tcl
set_dont_use $::env(BANK_DONT_USE)

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# CLOCK WIRES

# The platform's estimate for clock wires is a thin layer at about 51 ohm/um. The tree is
# routed on M4 to M6, so it is sized for M5 wire instead.
set clock_estimate_layer M5
set_wire_rc -clock -layer $clock_estimate_layer

# SRAM CLOCK PINS

# The tree builder would give the 16 SRAMs a macro tree of their own, balanced apart from the
# flops that exchange data with them. Their clock pins leave the clock net here and join the
# register tree after it is built.
set sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_clock_pins $iterm
    }
}
foreach iterm $sram_clock_pins {
    $iterm disconnect
}

# CLOCK TREE

clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
    -sink_clustering_size 10 -sink_clustering_max_diameter 20 -balance_levels -obstruction_aware

# TREE ADJUSTMENTS

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# The nets from a leaf up to the last one with a driving cell, or nothing for a leaf behind
# a clock gate.
proc path_to_root {net} {
    set path {}
    while {[set driver [clock_driver $net]] ne ""} {
        if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
            return {}
        }
        lappend path $net
        set net [clock_input_net [$driver getInst]]
    }
    return $path
}

# A new buffer on a tree net takes the given sink pins off their nets. It stands beside the
# net's driver unless told otherwise, so that a long wire to the sinks is on its own output
# and loads no shared branch. The buffer and its net must not share a name, because a SPEF
# reader then takes the net's nodes for pins of the buffer and drops the net's parasitics.
proc feed_from {source_net sinks name {location {}}} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] ${name}_buffer]
    if {$location eq {}} {
        set location [[[clock_driver $source_net] getInst] getLocation]
    }
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $net
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    return $net
}

set leaves {}
foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            set path [path_to_root $net]
            if {[llength $path]} {
                lassign [[clock_driver $net] getAvgXY] found x y
                lappend leaves [list $path $x $y]
            }
            break
        }
    }
}

# Each SRAM gets a buffer beside its clock pin, fed from a branch above the leaf nearest that
# pin, so that it is clocked a little ahead of the flops around it. The branch is chosen
# from measured arrivals below. Gated leaves are passed over, because the SRAMs are never
# gated.
set sram_clock_levels 3
set sram_clock_lead 30.0
set feeds {}
set sram_pins {}
foreach iterm $sram_clock_pins {
    dict lappend sram_pins [$iterm getInst] $iterm
}
dict for {sram pins} $sram_pins {
    lassign [[lindex $pins 0] getAvgXY] found x y
    set nearest ""
    set nearest_distance inf
    foreach leaf $leaves {
        lassign $leaf path leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $nearest_distance && [llength $path] > $sram_clock_levels} {
            set nearest [lindex $path $sram_clock_levels]
            set nearest_path $path
            set nearest_distance $distance
        }
    }
    set name "clock_sram_[regsub -all {[^A-Za-z0-9]+} [$sram getName] _]"
    feed_from $nearest $pins $name [list [expr {$x - [ord::microns_to_dbu 2.0]}] $y]
    lappend feeds [list $name $nearest_path $sram_clock_levels [list ${name}_buffer/Y] $sram_clock_lead]
}

# PORT REGISTER LEAVES

# The port registers lie in the pin band, about 80 um from the branches of the tree over the
# slot rows, and their leaves came out up to 100 ps later than the mean that the port budgets
# count from. The band's leaves of each branch are therefore fed from a higher level, at
# most eight leaves to a feed. The feeds stand a few microns apart beside the branch's driver,
# because two large clock buffers side by side at a row end broke the partition's IR-drop limit.
set band_clock_levels 2
set band_leaves_per_feed 8
set band_feed_step [ord::microns_to_dbu 4.0]
set band_bottom [expr {[[$block getCoreArea] yMax] - [ord::microns_to_dbu $pin_band]}]
set band_groups {}
foreach leaf $leaves {
    lassign $leaf path leaf_x leaf_y
    if {$leaf_y > $band_bottom && [llength $path] > $band_clock_levels} {
        set leaf_buffer [[clock_driver [lindex $path 0]] getInst]
        dict lappend band_groups [lindex $path $band_clock_levels] [list $leaf_x [$leaf_buffer findITerm A] $path]
    }
}
set group 0
dict for {source entries} $band_groups {
    set sorted [lsort -integer -index 0 $entries]
    set inputs [lmap entry $sorted {lindex $entry 1}]
    set source_driver [[clock_driver $source] getInst]
    lassign [$source_driver getLocation] source_x source_y
    set feed_count [expr {([llength $inputs] + $band_leaves_per_feed - 1) / $band_leaves_per_feed}]
    for {set feed 0} {$feed < $feed_count} {incr feed} {
        set first [expr {$feed * $band_leaves_per_feed}]
        set last [expr {($feed + 1) * $band_leaves_per_feed - 1}]
        set chunk [lrange $inputs $first $last]
        set outputs {}
        foreach entry [lrange $sorted $first $last] {
            lappend outputs [[[clock_driver [lindex $entry 2 0]] getInst] getName]/Y
        }
        set x [expr {$source_x + ($feed - ($feed_count - 1) / 2.0 + 0.5) * $band_feed_step}]
        feed_from $source $chunk clock_band_$group [list [expr {int($x)}] $source_y]
        lappend feeds [list clock_band_$group [lindex $sorted $first 2] $band_clock_levels $outputs 0.0]
        incr group
    }
}

# FEED LEVELS

# The levels above are first guesses. With the feeds in place, each one is moved to the
# branch of its leaf's path whose arrival brings its sinks nearest to the target: the
# band registers to the mean arrival of the leaves, and the SRAMs 30 ps ahead of it, which
# covers part of the fakeram inputs' hold and still leaves their outputs late enough.
proc clock_arrival {pin} {
    sta::worst_slack_cmd max
    set latest ""
    set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ slow \S+ clk \^ \(clock prop\)} [$path tag]]} {
            set time [sta::time_sta_ui [$path arrival]]
            if {$latest eq "" || $time > $latest} {
                set latest $time
            }
        }
    }
    $paths finish
    return $latest
}

proc net_arrival {net} {
    return [clock_arrival [[[clock_driver $net] getInst] getName]/Y]
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [clock_arrival $pin]}]
    }
    return [expr {$total / [llength $pins]}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set band_buffers {}
foreach feed $feeds {
    lappend band_buffers {*}[lindex $feed 3]
}
set leaf_outputs {}
foreach leaf $leaves {
    set output [[[clock_driver [lindex $leaf 0 0]] getInst] getName]/Y
    if {$output ni $band_buffers} {
        lappend leaf_outputs $output
    }
}
set leaf_mean [mean_arrival $leaf_outputs]
utl::info FLW 62 [format "mean arrival at the leaves %.1f ps" $leaf_mean]

foreach feed $feeds {
    lassign $feed name path level outputs lead
    set feed_delay [expr {[mean_arrival $outputs] - [net_arrival [lindex $path $level]]}]
    set target [expr {$leaf_mean - $lead}]
    set best $level
    set best_error inf
    for {set candidate 1} {$candidate < [llength $path]} {incr candidate} {
        set error [expr {abs([net_arrival [lindex $path $candidate]] + $feed_delay - $target)}]
        if {$error < $best_error} {
            set best $candidate
            set best_error $error
        }
    }
    set buffer [$block findInst ${name}_buffer]
    if {$best != $level} {
        set input [$buffer findITerm A]
        $input disconnect
        $input connect [lindex $path $best]
        lassign [[[clock_driver [lindex $path $best]] getInst] getLocation] x y
        if {![string match clock_sram_* $name]} {
            $buffer setLocation $x $y
        }
    }
    utl::info FLW 63 [format "%s fed %d levels above its leaf, %.1f ps from its target" $name $best $best_error]
}

# The new feeds are long, so they get repeaters like the rest of the tree.
estimate_parasitics -placement
repair_clock_nets

# Legalize the tree buffers before the timing is read again.
set_placement_padding -global -left 0 -right 0
detailed_placement

# PORT REGISTER TRIM

# Sign-off holds the registers at the ports to within 5% of the period of their own mean
# arrival. Branch levels are about 38 ps apart, so a feed at the nearest level can still be
# far from its neighbours (58.6 ps of port skew on the frozen-RTL build,
# runs/signoff_bank_second.rst). Each band feed is therefore trimmed on its registers, not on
# its leaf buffers: a feed whose registers come late moves one branch up, and delay buffers go
# in front of a feed until its registers meet the mean of all port registers.

source flow/scripts/port_cone.tcl

set port_registers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || $name eq "clk" || [string match scan_* $name] || [$bterm getNet] eq "NULL"} {
        continue
    }
    foreach inst [lindex [port_register_cone $bterm] 0] {
        if {[lsearch -exact $port_registers $inst] < 0} {
            lappend port_registers $inst
        }
    }
}

# The band feed above a register, or nothing for a register on the main tree.
proc band_feed_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[set driver [clock_driver $net]] ne ""} {
        set driver_inst [$driver getInst]
        if {[string match clock_band_*_buffer [$driver_inst getName]]} {
            return $driver_inst
        }
        set net [clock_input_net $driver_inst]
    }
    return ""
}

estimate_parasitics -placement
set feed_registers {}
set port_clock_pins {}
foreach inst $port_registers {
    lappend port_clock_pins [$inst getName]/CLK
    set feed [band_feed_of $inst]
    if {$feed ne ""} {
        dict lappend feed_registers [$feed getName] [$inst getName]/CLK
    }
}
set port_target [mean_arrival $port_clock_pins]
utl::info FLW 64 [format "%d port registers, %d on %d band feeds, mean arrival %.1f ps" \
    [llength $port_registers] [llength [concat {*}[dict values $feed_registers]]] [dict size $feed_registers] $port_target]

# A feed whose registers are more than this late moves one branch up before it is padded.
set trim_late 6.0
set trim_early -8.0
set trim_pads 0
dict for {feed pins} $feed_registers {
    set buffer [$block findInst $feed]
    set input [$buffer findITerm A]
    set error [expr {[mean_arrival $pins] - $port_target}]
    if {$error > $trim_late} {
        set source_buffer [[clock_driver [$input getNet]] getInst]
        set upper [clock_input_net $source_buffer]
        if {$upper ne "" && [clock_driver $upper] ne ""} {
            $input disconnect
            $input connect $upper
            estimate_parasitics -placement
            set error [expr {[mean_arrival $pins] - $port_target}]
        }
    }
    set count 0
    while {$error < $trim_early && $count < 8} {
        lassign [$buffer getLocation] x y
        set pad [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${feed}_trim_$count]
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${feed}_trim_net_$count]
        $net setSigType CLOCK
        [$pad findITerm A] connect [$input getNet]
        $input disconnect
        [$pad findITerm Y] connect $net
        $input connect $net
        estimate_parasitics -placement
        set error [expr {[mean_arrival $pins] - $port_target}]
        incr count
        incr trim_pads
    }
    utl::info FLW 65 [format "%s: %d registers, %d delay buffers, %+.1f ps from the port mean" $feed [llength $pins] $count $error]
}
detailed_placement
estimate_parasitics -placement
set spread_low inf
set spread_high -inf
set port_mean [mean_arrival $port_clock_pins]
foreach pin $port_clock_pins {
    set offset [expr {[clock_arrival $pin] - $port_mean}]
    set spread_low [expr {min($spread_low, $offset)}]
    set spread_high [expr {max($spread_high, $offset)}]
}
utl::info FLW 66 [format "port registers after the trim: mean %.1f ps, %+.1f to %+.1f ps, %d delay buffers" \
    $port_mean $spread_low $spread_high $trim_pads]

# CONSTRAINTS AFTER THE TREE

# The port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
source flow/scripts/constraints.tcl
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR

# The margins cover routing and the few picoseconds by which hold inside the bank reads worse
# when the top is timed flat.
set setup_margin 20
set hold_margin 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40

# DETAILED PLACEMENT

detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY CHECK

global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}
source flow/scripts/supply_check.tcl

# REPORTS

estimate_parasitics -placement
if {![check_setup -verbose]} {
    utl::error FLW 2 "check_setup found unconstrained or unclocked logic"
}
report_design_area
report_clock_skew
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -format end
    report_checks -path_delay min -scenes $corner -format end
}
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(BANK_DIR)/4_cts.odb
