# Spare cells, created and fixed at their cluster sites before placement
# The floorplan script plans the clusters: names, masters, clock and site.
# Every input is tied to the cluster's own conb_1, except that flip-flops and
# clock gates take their clock and scan_en, and flip-flops their scan input
# from the chain stitched later. Outputs stay unconnected.
source $::env(FLOORPLAN_TCL)
set block [ord::get_db_block]
set db [ord::get_db]
# Hooks run inside a procedure, so what the procedures share is global.
set ::dbu [$block getDbUnitsPerMicron]
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set dbu $::dbu
set site_width $::site_width

set scan_enable [[$block findBTerm scan_en] getNet]
set clock_nets {}
foreach clock {clk_line clk_apb} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 940 "no clock port $clock for the spare flip-flops"
  }
  dict set clock_nets $clock [$port getNet]
}

# Free room by row: row pieces, minus placed cells and exclusive fences
set ::spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::spare_rows [$box yMin] [list [$box xMin] [$box xMax] [lindex [$row getOrigin] 0] [$row getOrient]]
}
set ::spare_taken {}
proc take {y x0 x1} {
  dict lappend ::spare_taken $y [list $x0 $x1]
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [[$inst getMaster] getType] ne "BLOCK"} {
    set box [$inst getBBox]
    take [$box yMin] [$box xMin] [$box xMax]
  }
}
foreach region [$block getRegions] {
  if {[$region getRegionType] ne "EXCLUSIVE"} {
    continue
  }
  foreach box [$region getBoundaries] {
    dict for {y pieces} $::spare_rows {
      if {$y >= [$box yMin] && $y < [$box yMax]} {
        take $y [$box xMin] [$box xMax]
      }
    }
  }
}

# The free span of the given width nearest a point, as {cost x y orient}
proc nearest_span {width goal_x goal_y reach} {
  set best {}
  dict for {y pieces} $::spare_rows {
    set dy [expr {abs($y + $::row_height / 2 - $goal_y)}]
    if {$dy > $reach} {
      continue
    }
    set spans [expr {[dict exists $::spare_taken $y] ? [lsort -integer -index 0 [dict get $::spare_taken $y]] : {}}]
    foreach piece $pieces {
      lassign $piece row_low row_high origin orient
      set low $row_low
      foreach span [concat $spans [list [list $row_high $row_high]]] {
        lassign $span taken_low taken_high
        set high [expr {min($taken_low, $row_high)}]
        if {$high - $low >= $width} {
          set x [expr {round($goal_x - $width / 2.0)}]
          set x [expr {max($low, min($x, $high - $width))}]
          set x [expr {$origin + int(ceil(($x - $origin) / double($::site_width))) * $::site_width}]
          if {$x + $width > $high} {
            incr x -$::site_width
          }
          if {$x >= $low && $x + $width <= $high} {
            set cost [expr {abs($x + $width / 2.0 - $goal_x) + $dy}]
            if {$best eq "" || $cost < [lindex $best 0]} {
              set best [list $cost $x $y $orient]
            }
          }
        }
        set low [expr {max($low, $taken_high)}]
      }
    }
  }
  return $best
}

proc find_span {width goal_x goal_y name} {
  foreach reach {40 120 400} {
    set best [nearest_span $width $goal_x $goal_y [expr {$reach * $::dbu}]]
    if {$best ne ""} {
      return $best
    }
  }
  utl::error FLW 941 "no free room for $name"
}

proc fix {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

set total 0
set report [open $::env(REPORTS_DIR)/spares.txt w]
puts $report [format "%-18s %-8s %-8s %5s %10s %10s" cluster clock kit cells x_um y_um]
foreach cluster [dict get $floorplan spares] {
  set cluster_name [dict get $cluster name]
  set clock_net [dict get $clock_nets [dict get $cluster clock]]
  lassign [dict get $cluster site] site_x site_y
  set goal_x [expr {round($site_x * $dbu)}]
  set goal_y [expr {round($site_y * $dbu)}]

  # Cells and their ties
  set tie ""
  set members {}
  foreach cell [dict get $cluster cells] {
    lassign $cell name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 942 "no master $master_name for $name"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$master_name eq "sky130_fd_sc_hd__conb_1"} {
      set tie $inst
    } else {
      lappend members $inst
    }
  }
  set low [odb::dbNet_create $block spare_${cluster_name}_low]
  set high [odb::dbNet_create $block spare_${cluster_name}_high]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      switch [[$iterm getMTerm] getName] {
        CLK { $iterm connect $clock_net }
        SCE { $iterm connect $scan_enable }
        SCD {}
        RESET_B - SET_B { $iterm connect $high }
        default { $iterm connect $low }
      }
    }
  }

  # The tie first, one site clear of two spares of its own on either side,
  # since conb_1 abutting some cells breaks a implant rule (npc.2). Then the
  # rest, largest first, each on the free span nearest the site.
  set by_width [lsort -integer -index 1 [lmap inst $members {list $inst [[$inst getMaster] getWidth]}]]
  set flanks [lmap entry [lrange $by_width 0 1] {lindex $entry 0}]
  lassign $flanks left right
  set left_width [[$left getMaster] getWidth]
  set tie_width [[$tie getMaster] getWidth]
  set span [expr {$left_width + $tie_width + [[$right getMaster] getWidth] + 2 * $site_width}]
  lassign [find_span $span $goal_x $goal_y $cluster_name] cost x y orient
  fix $left $x $y $orient
  fix $tie [expr {$x + $left_width + $site_width}] $y $orient
  fix $right [expr {$x + $left_width + $tie_width + 2 * $site_width}] $y $orient
  take $y $x [expr {$x + $span}]
  foreach entry [lreverse [lrange $by_width 2 end]] {
    set inst [lindex $entry 0]
    set width [lindex $entry 1]
    lassign [find_span $width $goal_x $goal_y [$inst getName]] cost x y orient
    fix $inst $x $y $orient
    take $y $x [expr {$x + $width}]
  }

  # Repair, buffer removal and tie repair must leave the ties and the
  # combinational spares alone. Flip-flops and clock gates stay free, since
  # the tree builder moves their clock pins (ODB-0370 on a dont_touch cell).
  $tie setDoNotTouch 1
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  foreach inst $members {
    if {![regexp {__s(df|dlclkp)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }

  set xs {}
  set ys {}
  foreach inst [concat $members [list $tie]] {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $xs]
  puts $report [format "%-18s %-8s %-8s %5d %10.1f %10.1f" $cluster_name [dict get $cluster clock] \
    [dict get $cluster kit] $count [expr {[tcl::mathop::+ {*}$xs] / $count / $dbu}] \
    [expr {[tcl::mathop::+ {*}$ys] / $count / $dbu}]]
  incr total $count
}
close $report
puts "spares: $total spare cells in [llength [dict get $floorplan spares]] clusters"
