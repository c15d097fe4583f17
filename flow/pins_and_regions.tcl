# Macro check, pin regions and driver fences, once the macros stand

source $::env(FLOW_DIR)/check_macros.tcl

source $::env(FLOORPLAN_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [dict get $floorplan halo] halo_x halo_y

proc um {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

# Channels between the SRAM columns, west to east
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend spans [list [$box xMin] [$box xMax]]
  }
}
set channels {}
set left [$core xMin]
foreach span [lsort -integer -index 0 -unique $spans] {
  lassign $span low high
  if {$low > $left} {
    lappend channels [list $left $low]
  }
  set left [expr {max($left, $high)}]
}
lappend channels [list $left [$core xMax]]

# The channel nearest the middle of the die; a tie (within 5 um, since the
# columns snap to sites) goes west.
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set centre_channel {}
foreach channel $channels {
  lassign $channel low high
  set distance [expr {abs(($low + $high) / 2.0 - $middle)}]
  if {$centre_channel eq "" || $distance < $best_distance - 5 * $dbu} {
    set centre_channel $channel
    set best_distance $distance
  }
}
lassign $centre_channel channel_low channel_high
puts "pins: test and APB pins over the channel [um $block $channel_low] to [um $block $channel_high] um"

# Pin groups by edge
set edge_ports {
  left  {clk_line rst_line_n rx_data* rx_slip rx_lock}
  right {dec_data* dec_valid dec_sof}
  bottom {clk_apb rst_apb_n apb_*}
  top   {test_mode scan_en scan_in* scan_out*}
}
set grouped {}
dict for {edge patterns} $edge_ports {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
    if {$matched eq ""} {
      utl::error FLW 908 "no port matches $pattern"
    }
    lappend names {*}$matched
  }
  lappend grouped {*}$names

  # West and east groups sit at the middle of their edge, 4 um a pin.
  if {$edge in {left right}} {
    set centre [expr {([$die yMin] + [$die yMax]) / 2.0}]
    set half [expr {max(60.0, 2.0 * [llength $names]) * $dbu}]
    set low [expr {$centre - $half}]
    set high [expr {$centre + $half}]
  } else {
    set low [expr {$channel_low + 20 * $dbu}]
    set high [expr {$channel_high - 20 * $dbu}]
  }
  set_io_pin_constraint -pin_names $names -region $edge:[um $block $low]-[um $block $high]
}

# Buses in bit order
foreach bus {rx_data dec_data apb_paddr apb_pwdata apb_prdata scan_in scan_out} {
  set bits [lsort -dictionary [lmap port [get_ports $bus*] {get_name $port}]]
  set_io_pin_constraint -group -order -pin_names $bits
}

set ungrouped {}
foreach port [get_ports *] {
  if {[get_name $port] ni $grouped} {
    lappend ungrouped [get_name $port]
  }
}
if {$ungrouped ne ""} {
  utl::error FLW 909 "ports on no edge: $ungrouped"
}

# Fences for the SRAM driver chains
# Each pin group of a macro face gets a fence of four rows (or a 30 um strip
# on a long face) just outside the halo, holding the inverter chains of that
# group and nothing else.
proc snap_down {value origin step} {
  return [expr {round($origin + floor(($value - $origin) / double($step)) * $step)}]
}

proc snap_up {value origin step} {
  return [expr {round($origin + ceil(($value - $origin) / double($step)) * $step)}]
}

set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
set core_y [$core yMin]
set regions 0
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$sram getBBox]
  set faces {}
  foreach iterm [$sram getITerms] {
    if {![regexp {^(addr0|addr1|wmask0)\[} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set chain {}
    set driver [$iterm getNet]
    while {$driver ne "NULL" && [$driver isDoNotTouch]} {
      set source NULL
      foreach load [$driver getITerms] {
        if {[$load isOutputSignal]} {
          set source [$load getInst]
        }
      }
      if {$source eq "NULL" || ![$source isDoNotTouch]} {
        break
      }
      lappend chain $source
      set driver [[$source findITerm A] getNet]
    }
    if {$chain eq ""} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gaps [list north [expr {[$box yMax] - $y}] south [expr {$y - [$box yMin]}] \
                  west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}]]
    set face [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    set along [expr {$face in {north south} ? $x : $y}]
    dict lappend faces $face [list $along $chain]
  }

  dict for {face members} $faces {
    # pins of one face more than 60 um apart form separate groups
    set members [lsort -integer -index 0 $members]
    set clusters {}
    set current {}
    foreach member $members {
      if {$current ne "" && [lindex $member 0] - [lindex $current end 0] > 60 * $dbu} {
        lappend clusters $current
        set current {}
      }
      lappend current $member
    }
    lappend clusters $current

    foreach cluster $clusters {
      set first [expr {[lindex $cluster 0 0] - 24 * $dbu}]
      set last [expr {[lindex $cluster end 0] + 24 * $dbu}]
      switch $face {
        north {
          set y0 [snap_up [expr {[$box yMax] + $halo_y * $dbu}] $core_y $row_step]
          set rect [list $first $y0 $last [expr {$y0 + 4 * $row_step}]]
        }
        south {
          set y1 [snap_down [expr {[$box yMin] - $halo_y * $dbu}] $core_y $row_step]
          set rect [list $first [expr {$y1 - 4 * $row_step}] $last $y1]
        }
        west {
          set x1 [expr {round([$box xMin] - $halo_x * $dbu)}]
          set y0 [snap_down $first $core_y $row_step]
          set y1 [expr {[snap_down $last $core_y $row_step] + $row_step}]
          set rect [list [expr {$x1 - 30 * $dbu}] $y0 $x1 $y1]
        }
        east {
          set x0 [expr {round([$box xMax] + $halo_x * $dbu)}]
          set y0 [snap_down $first $core_y $row_step]
          set y1 [expr {[snap_down $last $core_y $row_step] + $row_step}]
          set rect [list $x0 $y0 [expr {$x0 + 30 * $dbu}] $y1]
        }
      }
      set name "sram_drivers_[incr regions]"
      set region [odb::dbRegion_create $block $name]
      $region setRegionType EXCLUSIVE
      odb::dbBox_create $region {*}$rect
      set group [odb::dbGroup_create $region $name]
      foreach member $cluster {
        foreach inst [lindex $member 1] {
          $group addInst $inst
        }
      }
    }
  }
}
puts "regions: $regions fences for the SRAM driver chains"

# Regions for the register blocks
# Inclusive, so that the blocks' own logic and the clock and repair buffers,
# which join no group, may still be placed among their registers.
foreach plan [dict get $floorplan regions] {
  set name [dict get $plan name]
  set prefix [dict get $plan prefix]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach rect [dict get $plan boxes] {
    odb::dbBox_create $region {*}[lmap value $rect {expr {round($value * $dbu)}}]
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    utl::error FLW 916 "no cell of $prefix for the region $name"
  }
  puts "regions: $name holds $members cells in [llength [dict get $plan boxes]] box(es)"
}

source $::env(FLOW_DIR)/save_stage.tcl
