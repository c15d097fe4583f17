# Routed trunk nets held while other nets route
# Releases 1.0 and 1.1 routed the trunk first and still had 13 and 19 trunk
# faults after the first detailed route: signal nets pushed trunk wire off
# its tracks and down to met3. A held trunk net is special, so the router
# leaves its wire as it is, and an obstruction covers each of its shapes and
# via pads, on the trunk layers grown by one spacing, so that no other net
# comes nearer than the trunk's own double spacing. While nets are held the router counts
# each obstruction over a held shape as a short against it, so its counts
# mean something only once the nets are released.

# Signal nets other than keep turn special and wait; returns them.
proc wait_for {keep} {
  set kept [dict create]
  foreach net $keep {
    dict set kept [$net getName] 1
  }
  set waiting {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $kept [$net getName]]} {
      continue
    }
    $net setSpecial
    lappend waiting $net
  }
  return $waiting
}

proc stop_waiting {nets} {
  foreach net $nets {
    $net clearSpecial
  }
}

# Holds routed nets; returns the obstructions.
proc hold_nets {nets grown_layers} {
  set block [ord::get_db_block]
  set holds {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      utl::error FLW 941 "trunk net [$net getName] has no wire to hold"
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
          set layer [$box getTechLayer]
          set grow [expr {[$layer getType] eq "ROUTING" && [$layer getName] in $grown_layers ? [$layer getSpacing] : 0}]
          lappend holds [odb::dbObstruction_create $block $layer \
            [expr {$dx + [$box xMin] - $grow}] [expr {$dy + [$box yMin] - $grow}] \
            [expr {$dx + [$box xMax] + $grow}] [expr {$dy + [$box yMax] + $grow}]]
        }
      } else {
        set layer [$shape getTechLayer]
        set grow [expr {[$layer getName] in $grown_layers ? [$layer getSpacing] : 0}]
        lappend holds [odb::dbObstruction_create $block $layer \
          [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}]]
      }
    }
    $net setSpecial
  }
  return $holds
}

proc release_nets {nets holds} {
  foreach obstruction $holds {
    odb::dbObstruction_destroy $obstruction
  }
  foreach net $nets {
    $net clearSpecial
  }
}
