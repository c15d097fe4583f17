# SRAM driver chains, fixed in their fences
# The last inverters of a fence go first, each to the free site nearest its
# pin, so that they take the row beside the face. Then each inverter before
# them goes to the free site nearest the one it drives.
set block [ord::get_db_block]

proc driven_pin {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Sites taken in each row, from the taps and cells already placed in a fence.
# Hooks run inside a procedure, so what the procedures share is global.
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set ::taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  foreach fence $fences {
    lassign $fence x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      dict lappend ::taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
}

proc is_free {row_y x0 x1} {
  if {![dict exists $::taken $row_y]} {
    return 1
  }
  foreach span [dict get $::taken $row_y] {
    lassign $span low high
    if {$x0 < $high && $x1 > $low} {
      return 0
    }
  }
  return 1
}

proc place_nearest {block fence inst goal_x goal_y} {
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    if {$row_y < [$fence yMin] || [$row_box yMax] > [$fence yMax]} {
      continue
    }
    set site [$row getSpacing]
    set half_height [expr {[[$row getSite] getHeight] / 2}]
    set origin [lindex [$row getOrigin] 0]
    set low [expr {max([$fence xMin], [$row_box xMin])}]
    set high [expr {min([$fence xMax], [$row_box xMax]) - $width}]
    for {set x [expr {$origin + int(ceil(($low - $origin) / double($site))) * $site}]} {$x <= $high} {incr x $site} {
      if {![is_free $row_y $x [expr {$x + $width}]]} {
        continue
      }
      set cost [expr {abs($x + $width / 2 - $goal_x) + abs($row_y + $half_height - $goal_y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $x $row_y [$row getOrient]]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 915 "no free site for [$inst getName]"
  }
  lassign $best cost x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend ::taken $y [list $x [expr {$x + $width}]]
}

set placed 0
foreach group [$block getGroups] {
  if {![string match sram_drivers_* [$group getName]]} {
    continue
  }
  set fence [lindex [[$group getRegion] getBoundaries] 0]
  set members [$group getInsts]

  # chains from the pin back, ordered along the face
  set chains {}
  foreach last $members {
    set target [driven_pin $last]
    if {$target eq "NULL" || [[[$target getInst] getMaster] getType] ne "BLOCK"} {
      continue
    }
    set chain {}
    for {set inst $last} {$inst ne "NULL" && $inst in $members} {set inst [driver_of [[$inst findITerm A] getNet]]} {
      lappend chain $inst
    }
    lappend chains [list $target $chain]
  }

  for {set stage 0} {$stage < 4} {incr stage} {
    foreach entry $chains {
      lassign $entry target chain
      if {$stage >= [llength $chain]} {
        continue
      }
      set goal [expr {$stage == 0 ? [$target getBBox] : [[lindex $chain [expr {$stage - 1}]] getBBox]}]
      place_nearest $block $fence [lindex $chain $stage] \
        [expr {([$goal xMin] + [$goal xMax]) / 2}] [expr {([$goal yMin] + [$goal yMax]) / 2}]
      incr placed
    }
  }
}
puts "place_sram_drivers: $placed inverters fixed beside their pins"
