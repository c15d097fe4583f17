# Detailed routing: the trunk alone first, then every other net around it
source $::env(FLOW_DIR)/propagated_constraints.tcl
source $::env(FLOW_DIR)/clock_nets.tcl

# The grade's trunk settings, without creating the rule
set rule_file [open $::env(TRUNK_RULE)]
foreach line [split [read $rule_file] \n] {
  if {[string match "set *" $line]} {
    eval $line
  }
}
close $rule_file

set block [ord::get_db_block]
set trunks [trunk_nets]
set ::trunk_net_names [lmap net $trunks {$net getName}]
if {[llength $::trunk_net_names] == 0} {
  utl::error FLW 940 "no trunk nets to route"
}
set trunk_set [dict create]
foreach name $::trunk_net_names {
  dict set trunk_set $name 1
}

# Trunk alone
# Every other signal net waits as a special net, which the router leaves
# alone, so the trunk gets the tracks and pin access it wants.
set waiting {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $trunk_set [$net getName]]} {
    continue
  }
  $net setSpecial
  lappend waiting $net
}
source $::env(TRUNK_ROUTE_HOOK)
foreach net $waiting {
  $net clearSpecial
}

# Hold the trunk
# Routing the trunk first was not enough in releases 1.0 and 1.1: signal
# nets pushed trunk wire off its tracks and down to met3 (13 and 19 faults
# after the first detailed route). Now the trunk nets turn special while the
# others route, so their wire stays as it is, and an obstruction covers each
# of their shapes, on met4 and met5 grown by one spacing, so that no other
# net comes nearer than the trunk's own double spacing.
set ::trunk_holds {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net $trunks {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    utl::error FLW 941 "trunk net [$net getName] has no wire after its own route"
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        utl::error FLW 942 "trunk net [$net getName] has a via that is not the technology's"
      }
      set xs {}
      set ys {}
      foreach box [$via getBoxes] {
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
      set dx [expr {[$shape xMin] - [tcl::mathfunc::min {*}$xs]}]
      set dy [expr {[$shape yMin] - [tcl::mathfunc::min {*}$ys]}]
      foreach box [$via getBoxes] {
        lappend ::trunk_holds [odb::dbObstruction_create $block [$box getTechLayer] \
          [expr {$dx + [$box xMin]}] [expr {$dy + [$box yMin]}] [expr {$dx + [$box xMax]}] [expr {$dy + [$box yMax]}]]
      }
    } else {
      set layer [$shape getTechLayer]
      set grow [expr {[$layer getName] in $trunk_layers ? [$layer getSpacing] : 0}]
      lappend ::trunk_holds [odb::dbObstruction_create $block $layer \
        [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}]]
    }
  }
  $net setSpecial
}
set ::held_trunks $trunks
puts "detail_route: [llength $trunks] trunk nets routed alone and held by [llength $::trunk_holds] obstructions"
