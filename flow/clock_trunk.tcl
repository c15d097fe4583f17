# Clock trunks of clk_line and clk_apb, built before the tree builder runs
read_sdc $::env(FLOW_SDC)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Cells
# Inverters, which are faster than buffers at the loads of long met5 wire,
# drive the feeds and the spine.
set rib_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set tap_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set gate_master [$db findMaster sky130_fd_sc_hd__sdlclkp_4]

# A tap drives at most tap_sinks sinks, spread over at most tap_span of half
# perimeter, and a rib buffer at most rib_loads taps and clock gates.
set tap_sinks 96
set tap_span [expr {300 * $dbu}]
set rib_loads 8
# Rib buffers in a row stand 20 um apart. At 14 um the spine's drop to one
# buffer's input and the next buffer's rib net left the router no room for
# the trunk's spacing on met4, and it narrowed both beyond the pin reach.
set rib_pitch [expr {20 * $dbu}]
# A rib buffer whose loads lie on average more than rib_reach from its rib row
# stands half way towards them on the channel's axis. The last rib of channel
# 1's south half ran 1,280 um to the register blocks on the south margin and
# had 0.407 ns of slew at ss; the spine's inverter drives the first half.
set rib_reach [expr {400 * $dbu}]

# Geometry of the SRAM columns and rows
set column_spans {}
set row_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend column_spans [list [$box xMin] [$box xMax]]
    lappend row_spans [list [$box yMin] [$box yMax]]
  }
}
if {[llength $column_spans] == 0} {
  utl::error FLW 920 "no SRAM in the design, so no channels for the clock ribs"
}

proc gaps {spans low high} {
  set result {}
  set left $low
  foreach span [lsort -integer -index 0 -unique $spans] {
    lassign $span from to
    if {$from > $left} {
      lappend result [list $left $from]
    }
    set left [expr {max($left, $to)}]
  }
  if {$high > $left} {
    lappend result [list $left $high]
  }
  return $result
}

set channels [gaps $column_spans [$core xMin] [$core xMax]]
set channel_x [lmap channel $channels {expr {([lindex $channel 0] + [lindex $channel 1]) / 2}}]
if {[llength $channels] < 2} {
  utl::error FLW 924 "the spine needs two channels at least"
}

# The spine runs along the gap between SRAM rows nearest the middle of the core.
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set spine_y ""
foreach gap [gaps $row_spans [$core yMin] [$core yMax]] {
  lassign $gap low high
  if {$low == [$core yMin] || $high == [$core yMax]} {
    continue
  }
  set middle [expr {($low + $high) / 2}]
  if {$spine_y eq "" || abs($middle - $core_middle) < abs($spine_y - $core_middle)} {
    set spine_y $middle
  }
}
if {$spine_y eq ""} {
  set spine_y $core_middle
}
puts "clock_trunk: [llength $channels] channels, spine at [expr {$spine_y / double($dbu)}] um"

proc pin_centre {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_channel {x channel_x} {
  set best 0
  for {set i 1} {$i < [llength $channel_x]} {incr i} {
    if {abs([lindex $channel_x $i] - $x) < abs([lindex $channel_x $best] - $x)} {
      set best $i
    }
  }
  return $best
}

# Groups are cut along their longer side until each holds at most
# tap_sinks sinks within tap_span. A cut for size goes through the median, so
# that groups stay alike; a cut for span goes through the widest gap. A group
# left small gets no level from the tree builder and is balanced after it.
proc split_sinks {sinks limit span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $sinks]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  if {$count > $limit} {
    set cut [expr {$count / 2}]
  } elseif {$width + $height > $span && $count > 1} {
    set cut 1
    set widest -1
    for {set i 1} {$i < $count} {incr i} {
      set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $i
      }
    }
  } else {
    return [list $sinks]
  }
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] \
                 [split_sinks [lrange $sorted $cut end] $limit $span]]
}

# A cell is named after the net it drives, with _buffer added, since SPEF
# readers mistake a net's nodes for the pins of a cell of the same name.
proc place_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master ${name}_buffer]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc drive {inst name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  return $net
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc clock_loads {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 921 "no clock port $port"
  }
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {__(clk)?(buf|inv|dlygate)} [$master getName]]} {
      utl::error FLW 922 "$port already drives [[$iterm getInst] getName]; the trunk wants the bare netlist"
    }
    lappend loads $iterm
  }
  if {[llength $loads] == 0} {
    utl::error FLW 923 "$port drives nothing"
  }
  return [list $bterm $loads]
}

# Copies of clock gates whose registers lie far apart
# The tree builder needs two or three levels under a gate whose registers
# spread over more than tap_span, which makes that branch the latest of all.
# Such a gate gets a copy for every compact group of its registers, with the
# same enable and test enable, placed in the middle of the group. The gate
# itself moves to the middle of the group it keeps, since the placer, which
# does not weigh clock nets, left some gates hundreds of microns from their
# registers.
proc gate_sinks {gate} {
  set sinks {}
  set net [[$gate findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [pin_centre $iterm] x y
        lappend sinks [list $iterm $x $y]
      }
    }
  }
  return $sinks
}

proc group_centre {group} {
  set xs [lmap sink $group {lindex $sink 1}]
  set ys [lmap sink $group {lindex $sink 2}]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

lassign [clock_loads clk_line] line_port line_loads
set gate_copies 0
foreach iterm $line_loads {
  set gate [$iterm getInst]
  if {![string match *dlclkp* [[$gate getMaster] getName]]} {
    continue
  }
  set sinks [gate_sinks $gate]
  if {[llength $sinks] == 0} {
    continue
  }
  set groups [split_sinks $sinks $tap_sinks $tap_span]
  $gate setLocation {*}[group_centre [lindex $groups 0]]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$index]
    $copy setLocation {*}[group_centre $group]
    $copy setPlacementStatus PLACED
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [[[$gate findITerm GCLK] getNet] getName]_copy$index]
    [$copy findITerm GCLK] connect $net
    foreach sink $group {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $net
    }
    incr gate_copies
  }
}
if {$gate_copies} {
  lassign [clock_loads clk_line] line_port line_loads
}

# clk_line sinks by rib
# Clock gates hang on the rib itself, level with the taps, and their gated
# nets get the last level from the tree builder like a tap. Gates stay beside
# their registers, since one moved onto the axis drives its level over long
# wires, and take the strongest size, since a gate drives that level as a tap
# does.
set ribs {}
set gated_nets {}
foreach iterm $line_loads {
  lassign [pin_centre $iterm] x y
  set side [expr {$y >= $spine_y ? "north" : "south"}]
  set channel [nearest_channel $x $channel_x]
  set rib "${channel}_$side"
  set inst [$iterm getInst]
  if {[string match *dlclkp* [[$inst getMaster] getName]]} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $gate_master
    $inst setDoNotTouch $kept
    dict lappend ribs $rib [list $iterm $x $y gate]
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend gated_nets [$gated getName]
    }
  } else {
    dict lappend ribs $rib [list $iterm $x $y sink]
  }
}
foreach iterm $line_loads {
  $iterm disconnect
}

# Root buffer, two feeds and the spine
# The pin is on the west edge, so one feed reaching every channel would put
# a 1,300 um stretch of met5 behind a single spine inverter (0.45 ns of slew
# at ss in release 1.0). The trunk splits at a west hub halfway between
# channels 0 and 1 instead. A short west feed there drives the spine
# inverters of the western channels in place; a long east feed carries the
# clock to an east hub on the middle channel, whose inverters drive the rest.
# Every path keeps the same stages (root, feed, spine, rib, tap), and each
# inverter is sized to its load, so that the stages come out alike and the
# balance only trims.
set line_net [$line_port getNet]
lassign [pin_centre $line_port] pin_x pin_y
# The root stands 15 um in, so that the wire from the pin can rise to the
# trunk's layers and width clear of the keep-out at the die's edge.
set root_x [expr {[$core xMin] + 15 * $dbu}]
set channel_count [llength $channel_x]
set west_hub [expr {([lindex $channel_x 0] + [lindex $channel_x 1]) / 2}]
set east_hub [lindex $channel_x [expr {$channel_count / 2}]]
set lane_step [expr {16 * $dbu}]

# One lane for the east feed and one for each stretch, centred on the band
set lane_count [expr {$channel_count + 1}]
set lanes {}
for {set k 0} {$k < $lane_count} {incr k} {
  lappend lanes [expr {$spine_y + round(($k - ($lane_count - 1) / 2.0) * $lane_step)}]
}
set feed_lane [lindex $lanes 0]

# Loads in fF: met5 trunk wire at twice the width on sign-off's extraction,
# and input pins at ss
set wire_load 0.185
set input_load {
  sky130_fd_sc_hd__clkinv_2 5.2 sky130_fd_sc_hd__clkinv_4 10.3 sky130_fd_sc_hd__clkinv_8 20.4
  sky130_fd_sc_hd__clkinv_16 38.3 sky130_fd_sc_hd__clkbuf_16 7.5
}
# Each inverter takes the size whose load per unit of drive comes nearest
# to load_per_size. Equal ratios give equal delays and slews; at 16 fF the
# slowest stretch came within 0.02 ns of the 0.40 ns slew aim at ss on
# sign-off's extraction, so the ratio is 12 fF (about 0.25 ns). The longest
# stretch is above it on a clkinv_16, the largest size.
set ::load_per_size 12.0
proc sized_inverter {load} {
  set best 16
  foreach size {2 4 8 16} {
    if {abs(log($load / $size / $::load_per_size)) < abs(log($load / $best / $::load_per_size))} {
      set best $size
    }
  }
  return [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_$best]
}

# Rib buffers a channel will carry, counted ahead of the ribs, and the
# spine's wire to them: up or down from its lane to each rib row and along
# the row. Left out, spine 2 (no stretch, nine ribs) got a clkinv_4 and 0.42 ns
# of slew at ss.
set rib_counts {}
set rib_wires {}
set north_row [expr {[tcl::mathfunc::max {*}$lanes] + 2 * $lane_step}]
set south_row [expr {[tcl::mathfunc::min {*}$lanes] - 2 * $lane_step}]
for {set channel 0} {$channel < $channel_count} {incr channel} {
  set count 0
  set lane [lindex $lanes [expr {$channel + 1}]]
  set wire 0.0
  foreach side {north south} {
    if {[dict exists $ribs ${channel}_$side]} {
      set sinks 0
      set gates 0
      foreach member [dict get $ribs ${channel}_$side] {
        if {[lindex $member 3] eq "gate"} {
          incr gates
        } else {
          incr sinks
        }
      }
      set taps [expr {($sinks + $tap_sinks - 1) / $tap_sinks}]
      set buffers [expr {($taps + $gates + $rib_loads - 1) / $rib_loads}]
      incr count $buffers
      set row [expr {$side eq "north" ? $north_row : $south_row}]
      set wire [expr {$wire + (abs($row - $lane) + ($buffers - 1) * $rib_pitch) / double($dbu)}]
    }
  }
  lappend rib_counts $count
  lappend rib_wires $wire
}

# Spine stretches, west hub first
set spine_nets {}
set west_inputs {}
set east_inputs {}
set east_input_load 0.0
set west_input_load 0.0
for {set channel 0} {$channel < $channel_count} {incr channel} {
  set hub [expr {[lindex $channel_x $channel] < ($west_hub + $east_hub) / 2 ? $west_hub : $east_hub}]
  set reach [expr {abs([lindex $channel_x $channel] - $hub) / double($dbu)}]
  set lane [lindex $lanes [expr {$channel + 1}]]
  set load [expr {($reach + [lindex $rib_wires $channel]) * $wire_load \
                   + [lindex $rib_counts $channel] * ([dict get $input_load sky130_fd_sc_hd__clkbuf_16] + 2.0)}]
  set master [sized_inverter $load]
  set driver [place_cell $master clk_line_spine_$channel $hub $lane]
  lappend spine_nets [drive $driver clk_line_spine_$channel]
  if {$hub == $west_hub} {
    lappend west_inputs [input_of $driver]
    set west_input_load [expr {$west_input_load + [dict get $input_load [$master getName]]}]
  } else {
    lappend east_inputs [input_of $driver]
    set east_input_load [expr {$east_input_load + [dict get $input_load [$master getName]]}]
  }
  puts [format "clock_trunk: spine %d from x %.0f um, %.0f um long, %.0f um to its ribs, %.0f fF, %s" $channel \
    [expr {$hub / double($dbu)}] $reach [lindex $rib_wires $channel] $load [$master getName]]
}

# Feeds
set east_load [expr {($east_hub - $west_hub) / double($dbu) * $wire_load + $east_input_load}]
set east_feed [place_cell [sized_inverter $east_load] clk_line_feed $west_hub $feed_lane]
set east_net [drive $east_feed clk_line_feed]
foreach iterm $east_inputs {
  $iterm connect $east_net
}
set west_load [expr {2 * $lane_step / double($dbu) * $wire_load + $west_input_load}]
set west_feed [place_cell [sized_inverter $west_load] clk_line_feed_west $west_hub $spine_y]
set west_net [drive $west_feed clk_line_feed_west]
foreach iterm $west_inputs {
  $iterm connect $west_net
}
puts [format "clock_trunk: east feed %.0f fF %s, west feed %.0f fF %s" $east_load \
  [[$east_feed getMaster] getName] $west_load [[$west_feed getMaster] getName]]

set root [place_cell $rib_master clk_line_root $root_x $pin_y]
[input_of $root] connect $line_net
set root_net [drive $root clk_line_root]
[input_of $east_feed] connect $root_net
[input_of $west_feed] connect $root_net

# Taps on the channel axis, and rib buffers for each half channel
# A half channel with more than rib_loads taps and gates gets several rib
# buffers in a row across the axis just outside the spine's lanes, each for
# one stretch of the axis. Stacked on the axis between the lanes, they
# crowded their met4 wires and the taps there, and the router narrowed trunk
# wire or dropped it to met3.
set tap_nets {}
set tap_count 0
set rib_count 0
dict for {rib members} [lsort -stride 2 -dictionary $ribs] {
  lassign [split $rib _] channel side
  set axis_x [lindex $channel_x $channel]
  set loads {}
  set sinks {}
  foreach member $members {
    lassign $member iterm x y kind
    if {$kind eq "gate"} {
      lappend loads [list $iterm $y]
    } else {
      lappend sinks [list $iterm $x $y]
    }
  }

  set index 0
  if {[llength $sinks]} {
    # No tap stands between the rib rows. There the axis carries the spine's
    # lanes, the hub's inverters and the drops to the rib buffers, and taps
    # among them had their nets narrowed (channel 2's north taps under the
    # east hub). A tap whose registers centre there goes just outside its rib
    # row, the next one a lane further out.
    set outside [expr {$side eq "north" ? $north_row + $lane_step : $south_row - $lane_step}]
    set step [expr {$side eq "north" ? $lane_step : -$lane_step}]
    foreach group [split_sinks $sinks $tap_sinks $tap_span] {
      set ys [lmap sink $group {lindex $sink 2}]
      set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
      if {$y > $south_row - $lane_step && $y < $north_row + $lane_step} {
        set y $outside
        set outside [expr {$outside + $step}]
      }
      set name clk_line_tap_${rib}_$index
      set tap [place_cell $tap_master $name $axis_x $y]
      set tap_net [drive $tap $name]
      foreach sink $group {
        [lindex $sink 0] connect $tap_net
      }
      lappend loads [list [input_of $tap] $y]
      lappend tap_nets $name
      incr index
      incr tap_count
    }
  }

  set loads [lsort -real -index 1 [expr {$side eq "north" ? "-increasing" : "-decreasing"}] $loads]
  set buffers [expr {([llength $loads] + $rib_loads - 1) / $rib_loads}]
  for {set k 0} {$k < $buffers} {incr k} {
    set x [expr {$axis_x + ($k - ($buffers - 1) / 2.0) * $rib_pitch}]
    set y [expr {$side eq "north" ? $north_row : $south_row}]
    set first [expr {$k * [llength $loads] / $buffers}]
    set last [expr {($k + 1) * [llength $loads] / $buffers - 1}]
    set ys [lmap load [lrange $loads $first $last] {lindex $load 1}]
    set mean [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    if {abs($mean - $y) > $rib_reach} {
      set y [expr {int($y + ($mean - $y) / 2)}]
    }
    set rib_buffer [place_cell $rib_master clk_line_rib_${rib}_$k $x $y]
    [input_of $rib_buffer] connect [lindex $spine_nets $channel]
    set rib_net [drive $rib_buffer clk_line_rib_${rib}_$k]
    foreach load [lrange $loads $first $last] {
      [lindex $load 0] connect $rib_net
    }
    incr rib_count
  }
}
puts "clock_trunk: clk_line root, feed, [llength $spine_nets] spine stretches, $rib_count rib buffers,\
  $tap_count taps, [llength $gated_nets] clock gates on the ribs ($gate_copies copies)"

# Last level under each clock gate
# Every gate drives buffers placed beside it, each for a group of at most
# leaf_sinks of its registers, and these buffers drive the registers. With
# the tree builder's level under a gate, the gate drove its buffers over a
# long trunk net at twice the width, which made the gated branches the
# latest and crowded met5 around the inner FIFOs. One buffer for more than
# 20 registers gave more than the 150 ps of clock slew that sign-off allows
# at tt.
set leaf_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set leaf_sinks 20
set leaf_count 0
foreach gated $gated_nets {
  set net [$block findNet $gated]
  set gate ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lassign [pin_centre $iterm] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {$gate eq "" || [llength $sinks] == 0} {
    continue
  }
  lassign [$gate getLocation] x y
  set x [expr {$x + [[$gate getMaster] getWidth]}]
  foreach group [split_sinks $sinks $leaf_sinks $tap_span] {
    set name clk_line_leaf_$leaf_count
    set leaf [place_cell $leaf_master $name $x $y]
    set leaf_net [drive $leaf $name]
    foreach sink $group {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $leaf_net
    }
    [input_of $leaf] connect $net
    set x [expr {$x + [$leaf_master getWidth]}]
    incr leaf_count
  }
}
puts "clock_trunk: [llength $gated_nets] clock gates drive their registers through $leaf_count buffers beside them"

# clk_apb: a root buffer in the middle of its registers, and a tree below it
lassign [clock_loads clk_apb] apb_port apb_loads
set xs {}
set ys {}
foreach iterm $apb_loads {
  lassign [pin_centre $iterm] x y
  lappend xs $x
  lappend ys $y
  $iterm disconnect
}
set apb_root [place_cell $rib_master clk_apb_root \
  [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
  [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
[input_of $apb_root] connect [$apb_port getNet]
set apb_tap [drive $apb_root clk_apb_tap]
foreach iterm $apb_loads {
  $iterm connect $apb_tap
}
puts "clock_trunk: clk_apb root over [llength $apb_loads] registers"

# Repair and the tree builder must leave the trunk cells as they are.
foreach inst [$block getInsts] {
  if {[regexp {^clk_(line|apb)_\w+_buffer$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Clock gates and the buffers beside them keep three sites free on each
# side. The inner FIFOs' gates, each at the middle of its registers, stood
# packed into a few rows, and their trunk nets had no room for the trunk's
# spacing on met4.
# Spares stand fixed at their sites and keep no padding.
set gate_cells {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[string match *dlclkp* [[$inst getMaster] getName]] || [string match clk_line_leaf_*_buffer [$inst getName]]} {
    lappend gate_cells $inst
  }
}
set_placement_padding -instances [lmap inst $gate_cells {$inst getName}] -left 3 -right 3
detailed_placement
check_placement -verbose

# The tree builder works below the taps and the clk_apb root only. It aims at 0.2 ns
# of slew at ss, which keeps the register clock pins within the 150 ps that
# sign-off allows at tt.
set ::env(CTS_ARGS) [list -clk_nets [concat $tap_nets clk_apb_tap] \
  -apply_ndr none -no_insertion_delay -max_slew 0.2 -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}]
