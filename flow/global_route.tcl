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
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# met5 tracks in step with the supply straps
# A met5 trunk wire at twice the width and spacing must keep 5.6 um between
# its centre and a strap's, but the detailed router takes the track next to
# a strap (3.4 um away) and then draws the wire there at minimum width. So
# every second met5 track goes, and the rest fall in step with the straps,
# which puts the nearest track 6.8 um from a strap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set met5 [[$block getTech] findLayer met5]
set strap_centres {}
set strap_height ""
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $met5 || [$box getDX] < [$box getDY]} {
        continue
      }
      if {$strap_height eq "" || [$box getDY] < $strap_height} {
        set strap_height [$box getDY]
        set strap_centres {}
      }
      if {[$box getDY] == $strap_height} {
        lappend strap_centres [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
}
if {$strap_centres eq ""} {
  utl::error FLW 931 "no met5 supply straps to set the met5 tracks by"
}
set track_pitch [expr {2 * [$met5 getPitchY]}]
set first [tcl::mathfunc::min {*}$strap_centres]
foreach centre $strap_centres {
  if {($centre - $first) % $track_pitch != 0} {
    utl::error FLW 932 "met5 straps at [expr {$first / double($dbu)}] and [expr {$centre / double($dbu)}] um are not in step with a track pitch of [expr {$track_pitch / double($dbu)}] um"
  }
}
set old_grid [$block findTrackGrid $met5]
set x_tracks [list [expr {[$met5 getOffsetX] / double($dbu)}] [expr {[$met5 getPitchX] / double($dbu)}]]
if {$old_grid ne "NULL"} {
  odb::dbTrackGrid_destroy $old_grid
}
make_tracks met5 -x_offset [lindex $x_tracks 0] -x_pitch [lindex $x_tracks 1] \
  -y_offset [expr {(($first - [[$block getDieArea] yMin]) % $track_pitch) / double($dbu)}] \
  -y_pitch [expr {$track_pitch / double($dbu)}]
puts "global_route: met5 tracks every [expr {$track_pitch / double($dbu)}] um, in step with\
  [llength $strap_centres] straps"

# Tracks beside the SRAM rows' straps
# The straps over the SRAM supply bars lie off the regular pitch, and the
# track just beside each pair leaves too little room for a trunk wire at
# twice the width and spacing, so the router drew trunk wire there at the
# minimum width. A met5 blockage over each such track keeps every wire off it.
set wire_width [$met5 getWidth]
set trunk_width [expr {$trunk_width_factor * $wire_width}]
set trunk_spacing [expr {$trunk_width_factor * [$met5 getSpacing]}]
set die [$block getDieArea]
set track_first [expr {[$die yMin] + ([tcl::mathfunc::min {*}$strap_centres] - [$die yMin]) % $track_pitch}]
set blocked {}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $met5 || [$box getDX] < [$box getDY]} {
        continue
      }
      set low [expr {[$box yMin] - $trunk_spacing - $trunk_width / 2}]
      set high [expr {[$box yMax] + $trunk_spacing + $trunk_width / 2}]
      set track [expr {$track_first + (($low - $track_first) / $track_pitch) * $track_pitch}]
      for {} {$track < $high} {incr track $track_pitch} {
        set bottom [expr {$track - $wire_width / 2}]
        set top [expr {$track + $wire_width / 2}]
        if {$track <= $low || ($top > [$box yMin] && $bottom < [$box yMax]) || $track in $blocked} {
          continue
        }
        odb::dbObstruction_create $block $met5 [$box xMin] $bottom [$box xMax] $top
        lappend blocked $track
      }
    }
  }
}
puts "global_route: [llength $blocked] met5 tracks blocked beside the straps:\
  [lmap track [lsort -integer $blocked] {format %.2f [expr {$track / double($dbu)}]}] um"

# Keep-out at the die's edge
# A block that abuts others must keep its wires at least one spacing inside
# the boundary, but for the wire that reaches a pin. A thin obstruction along
# every edge on every routing layer, broken over each pin, keeps
# the router's spacing from the boundary; the supply straps are not routed
# and still end at the edge. The breaks are on every layer, twice a trunk
# wire's width and spacing wide, so that the wire from a pin can rise to the
# trunk's layers at its full width.
set edge_bands 0
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 1} {
    continue
  }
  set band [expr {max([$layer getWidth] / 2, 10)}]
  set clear [expr {2 * ([$layer getSpacing] + [$layer getWidth])}]
  set gaps {west {} east {} south {} north {}}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMin] <= [$die xMin]} {
          dict lappend gaps west [list [expr {[$box yMin] - $clear}] [expr {[$box yMax] + $clear}]]
        }
        if {[$box xMax] >= [$die xMax]} {
          dict lappend gaps east [list [expr {[$box yMin] - $clear}] [expr {[$box yMax] + $clear}]]
        }
        if {[$box yMin] <= [$die yMin]} {
          dict lappend gaps south [list [expr {[$box xMin] - $clear}] [expr {[$box xMax] + $clear}]]
        }
        if {[$box yMax] >= [$die yMax]} {
          dict lappend gaps north [list [expr {[$box xMin] - $clear}] [expr {[$box xMax] + $clear}]]
        }
      }
    }
  }
  dict for {edge spans} $gaps {
    set vertical [expr {$edge in {west east}}]
    set low [expr {$vertical ? [$die yMin] : [$die xMin]}]
    set high [expr {$vertical ? [$die yMax] : [$die xMax]}]
    set pieces {}
    set start $low
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span from to
      if {$from > $start} {
        lappend pieces [list $start $from]
      }
      set start [expr {max($start, $to)}]
    }
    if {$start < $high} {
      lappend pieces [list $start $high]
    }
    foreach piece $pieces {
      lassign $piece from to
      switch $edge {
        west  {odb::dbObstruction_create $block $layer [$die xMin] $from [expr {[$die xMin] + $band}] $to}
        east  {odb::dbObstruction_create $block $layer [expr {[$die xMax] - $band}] $from [$die xMax] $to}
        south {odb::dbObstruction_create $block $layer $from [$die yMin] $to [expr {[$die yMin] + $band}]}
        north {odb::dbObstruction_create $block $layer $from [expr {[$die yMax] - $band}] $to [$die yMax]}
      }
      incr edge_bands
    }
  }
}
puts "global_route: $edge_bands obstructions along the die's edge"

# Layers
# Trunk nets (clock nets that reach no register or SRAM clock pin) keep to
# met4 and met5; leaf nets and signals may use every layer. The router counts
# a clock gate's clock pin as a register's, so it takes a rib net that feeds
# gates for a leaf net. The router's own per-net layer range, set in a hook,
# holds every trunk net to the trunk layers.
set_routing_layers -signal met1-met5 -clock [join $trunk_layers -]
set ::trunk_layers $trunk_layers
set ::trunk_net_names [lmap net [trunk_nets] {$net getName}]
source_env_var_if_exists TRUNK_LAYER_HOOK
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_global_routing_layer_adjustment met5 0.1

source $::env(FLOW_DIR)/clock_balance.tcl

# The balance added delay cells, whose nets are trunk nets too.
set ::trunk_net_names [lmap net [trunk_nets] {$net getName}]
source_env_var_if_exists TRUNK_LAYER_HOOK
