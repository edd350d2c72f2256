# NET NAMES
# The tree's own buffers and their output nets share names, and a SPEF node
# such as clock_trunk_root:46 then reads as a pin of the buffer: OpenSTA drops
# it with STA-1652, and the trunk times with part of its wire. Every net that
# bears an instance's name is renamed before extraction.
proc rename_nets_like_instances {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
      incr renamed
    }
  }
  utl::info FLW 95 "$renamed nets renamed apart from instances"
}
rename_nets_like_instances

# Repair names its clones after the net or gate that they copy, such as
# clonenet_1_u_road_merge/report_clock at the top. OpenSTA reads the slash as a
# divider, finds no instance clonenet_1_u_road_merge, and leaves the net
# without parasitics (STA-1650, 25 nets and gates on run 24). Such names get
# underscores. Slashes escaped in a name, as in the tree's nets, are kept.
proc flatten_clone_names {} {
  set block [ord::get_db_block]
  set modules {}
  foreach module_inst [$block getModInsts] {
    dict set modules [$module_inst getHierarchicalName] 1
  }
  set renamed 0
  foreach object [concat [$block getNets] [$block getInsts]] {
    set name [$object getName]
    set plain [string map {\\/ __} $name]
    set slash [string last / $plain]
    if {$slash < 0 || [dict exists $modules [string range $name 0 [expr {$slash - 1}]]]} {
      continue
    }
    set parts [lmap part [split [string map {\\/ \x01} $name] \x01] {string map {/ _} $part}]
    $object rename [join $parts \\/]
    incr renamed
  }
  utl::info FLW 96 "$renamed nets and instances outside any module renamed without slashes"
}
flatten_clone_names
