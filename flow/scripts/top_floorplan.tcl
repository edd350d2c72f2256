source [file join [file dirname [info script]] top_setup.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(ENGINE_BUILD)/synth.v
link_design pr_engine
source $::env(SET_RC_TCL)
read_project_sdc

# OUTLINE
set block [ord::get_db_block]
set bank_master [[ord::get_db] findMaster pr_bank]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set channel 10.0
set end_zone 20.0
set spine 50.0
set edge_margin 5.0
set die_width [expr {4 * $bank_width + 3 * $channel + 2 * $end_zone}]
set die_height [expr {2 * $bank_height + $spine + 2 * $edge_margin}]
set spine_bottom [expr {$edge_margin + $bank_height}]
set spine_top [expr {$spine_bottom + $spine}]
set core_margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area "0 0 $die_width $die_height" \
  -core_area "$core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]"
source $::env(MAKE_TRACKS)

# PARTITIONS
# Bank b sits in column b mod 4, the south row for b < 4 and the north row,
# mirrored about x, for the rest, so that every partition's pin edge faces the spine.
set banks {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $bank_master} {
    lappend banks $inst
  }
}
if {[llength $banks] != 8} {
  error "expected 8 instances of pr_bank, found [llength $banks]"
}
foreach inst $banks {
  regexp {(\d+)$} [$inst getName] -> index
  set column [expr {$index % 4}]
  set x [expr {$end_zone + $column * ($bank_width + $channel)}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location "$x $edge_margin" -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location "$x $spine_top" -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# CHANNEL BLOCKAGES
# The channels between partitions and the strips along the north and south
# edges carry wires only.
set spans {}
foreach inst $banks {
  set box [$inst getBBox]
  lappend spans [list [$box xMin] [$box xMax]]
}
set spans [lsort -unique -integer -index 0 $spans]
set die_top [ord::microns_to_dbu $die_height]
set spine_low [ord::microns_to_dbu $spine_bottom]
set spine_high [ord::microns_to_dbu $spine_top]
# The north half of the centre channel and the strip above it are left open
# for the north-edge ports' buffers and repeaters (see ROWS).
set centre_x1 [lindex $spans 1 1]
set centre_x2 [lindex $spans 2 0]
for {set column 1} {$column < 4} {incr column} {
  set x1 [lindex $spans [expr {$column - 1}] 1]
  set x2 [lindex $spans $column 0]
  odb::dbBlockage_create $block $x1 0 $x2 $spine_low
  if {$column != 2} {
    odb::dbBlockage_create $block $x1 $spine_high $x2 $die_top
  }
}
set west_end [lindex $spans 0 0]
set east_end [lindex $spans end 1]
set margin [ord::microns_to_dbu $edge_margin]
odb::dbBlockage_create $block $west_end 0 $east_end $margin
odb::dbBlockage_create $block $west_end [expr {$die_top - $margin}] $centre_x1 $die_top
odb::dbBlockage_create $block $centre_x2 [expr {$die_top - $margin}] $east_end $die_top

# ROWS
# Rows are kept in the spine and in the two end zones, 1 um clear of every partition.
# The north half of the centre channel has rows too, 1 um clear of its two
# partitions: every north-edge port runs about 175 um down that channel to the
# spine, and in runs 19 to 24 the port's own driver (BUFx4 in the constraints)
# drove all of it, with up to 665 ps of slew at the first buffer against 320 ps.
# With rows there, the port buffers stand next to the pins and repair can put
# repeaters along the channel. The channel's first 15 um above the spine stay
# without rows: legalization had filled them with 52 registers from the spine,
# and that mouth is where run 18's detailed route could not end.
set halo [ord::microns_to_dbu 1.0]
set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
set site [$first_row getSite]
set site_width [$site getWidth]
set site_height [$site getHeight]
set west_limit [expr {$west_end - $halo}]
set east_start [expr {$east_end + $halo}]
set east_start [expr {[$core xMin] + (($east_start - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
set channel_start [expr {$centre_x1 + $halo}]
set channel_start [expr {[$core xMin] + (($channel_start - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
set channel_end [expr {$centre_x2 - $halo}]
set channel_mouth [ord::microns_to_dbu 15.0]
set rows {}
foreach row [$block getRows] {
  lappend rows [list [lindex [$row getOrigin] 1] [$row getOrient]]
  odb::dbRow_destroy $row
}
set count 0
foreach row $rows {
  lassign $row y orient
  if {$y >= $spine_low + $halo && $y + $site_height <= $spine_high - $halo} {
    set segments [list [list [$core xMin] [$core xMax]]]
  } else {
    set segments [list [list [$core xMin] $west_limit] [list $east_start [$core xMax]]]
    if {$y >= $spine_high + $channel_mouth} {
      lappend segments [list $channel_start $channel_end]
    }
  }
  foreach segment $segments {
    lassign $segment x1 x2
    set sites [expr {($x2 - $x1) / $site_width}]
    odb::dbRow_create $block row_$count $site $x1 $y $orient HORIZONTAL $sites $site_width
    incr count
  }
}
puts "rows: $count"

# SCAN FLOPS
# Synthesis maps every register to DFFHQN. Each becomes the SDFH of the same
# drive and threshold, its SE on scan_en and its SI left open until stitching.
set scan_enable [[$block findBTerm scan_en] getNet]
set plain_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive threshold]} {
    lappend plain_flops [list $inst SDFHx${drive}_ASAP7_75t_$threshold]
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
    error "[$inst getName] ($master_name) has no scan replacement"
  }
}
foreach entry $plain_flops {
  lassign $entry inst scan_master
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    dict set connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster $scan_master] $name]
  dict for {pin net} $connections {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
}
puts "scan flops: [llength $plain_flops]"

# PINS
# Hits enter on the west edge and roads leave on the east edge, both level with
# the spine. Every other port is on the north edge above the centre channel,
# through which its wires reach the spine.
set pin_low [expr {$spine_bottom + 5.0}]
set pin_high [expr {$spine_top - 5.0}]
set centre_channel [expr {$end_zone + 2 * $bank_width + $channel}]
set north_low [expr {$centre_channel - 5.0}]
set north_high [expr {$centre_channel + $channel + 5.0}]
set hit_ports [lmap port [get_ports hit_*] {get_name $port}]
set road_ports [lmap port [get_ports road_*] {get_name $port}]
set north_ports {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name ni $hit_ports && $name ni $road_ports} {
    lappend north_ports $name
  }
}
set_io_pin_constraint -pin_names $hit_ports -region left:$pin_low-$pin_high
set_io_pin_constraint -pin_names $road_ports -region right:$pin_low-$pin_high
set_io_pin_constraint -pin_names $north_ports -region top:$north_low-$north_high
place_pins -hor_layers M4 -ver_layers M5

write_db $::env(ENGINE_BUILD)/floorplan.odb
