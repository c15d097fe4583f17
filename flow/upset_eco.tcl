# Upset-recovery ECO on the routed 1.0 design, before fill
# The functional patch comes from scripts/eco_patch.py. Every 1.0 cell keeps
# its place, except the trunk drivers that are upsized for clock slew. New
# cells are placed beside what they connect to, the register block's inside
# its region, the copies of a triplicated bit at
# least UPSET_COPY_SPACING apart; new inputs from a port take the nearest net
# of its buffer tree; new flops join the clock tree on leaf buffers of their
# own and a scan chain in front of the nearest flop of their clock. The
# touched nets are routed again, trunk nets first. Spine 0 of clk_line gets
# two inverters in a row (UPSET_TRUNK_REPEATERS), whose nets are routed
# before the patch's.

set out $::env(UPSET_DIR)
file mkdir $out
set spacing $::env(UPSET_COPY_SPACING)
set slew_limit $::env(UPSET_TRUNK_SLEW)

read_liberty $::env(ECO_CELL_LIB)ss_100C_1v60.lib
read_liberty $::env(ECO_SRAM_LIBERTY)
read_db $::env(UPSET_DB_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(FLOW_DIR)/clock_nets.tcl

set rule_file [open $::env(TRUNK_RULE)]
foreach line [split [read $rule_file] \n] {
  if {[string match "set *" $line]} {
    eval $line
  }
}
close $rule_file

# Start of the frozen comparison
write_def $out/start.def

# Trunk slew at the slow corner, on extracted wires
proc trunk_slews {tag} {
  define_process_corner -ext_model_index 0 ss
  extract_parasitics -ext_model_file $::env(ECO_RC_RULES).max.calibre
  write_spef $::out/trunk_$tag.spef
  read_spef $::out/trunk_$tag.spef
  file delete $::out/trunk_$tag.spef
  set ::clock_tree_built 1
  read_sdc $::env(UPSET_SDC)
  unset_timing_derate
  set rows {}
  foreach net [trunk_nets] {
    set worst 0.0
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set worst [expr {max($worst, $slew)}]
      }
    }
    lappend rows [list [$net getName] $worst [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] \
      [expr {[llength [$net getITerms]] - 1}]]
  }
  set rows [lsort -real -decreasing -index 1 $rows]
  set stream [open $::out/trunk_slew_$tag.txt w]
  puts $stream "# trunk nets of both clocks by worst slew at ss_100C_1v60 (ns), $tag: net, slew, driver, cell, loads"
  foreach row $rows {
    puts $stream [format "%-44s %6.3f  %-40s %-28s %3d" {*}$row]
  }
  close $stream
  return $rows
}

set slews [trunk_slews before]
# Input ports that the functional constraints hold constant
set constant_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [sta::pin_sim_logic_value [sta::find_pin [$bterm getName]]] in {0 1}} {
    lappend constant_ports [$bterm getName]
  }
}
puts "upset_eco: ports held constant in the functional mode: $constant_ports"
set_routing_layers -signal met1-met5 -clock [join $trunk_layers -]
global_route -start_incremental
set upsized {}
set slow_trunks {}
set slow_slews {}
foreach row $slews {
  lassign $row net slew driver master
  if {$slew <= $slew_limit} {
    break
  }
  regexp {^(.*_)(\d+)$} $master -> kind size
  set bigger [$db findMaster $kind[expr {$size * 2}]]
  if {$bigger eq "NULL"} {
    lappend slow_trunks $net
    dict set slow_slews $net $slew
    continue
  }
  # The trunk's cells are kept from the repairs, so the mark is lifted for the swap.
  set inst [$block findInst $driver]
  $inst setDoNotTouch 0
  $inst swapMaster $bigger
  $inst setDoNotTouch 1
  lappend upsized $driver
  puts "upset_eco: $driver ($master) to [$bigger getName] for $net at $slew ns"
}

# Helpers of the patch
set ::scan_enable [[$block findBTerm scan_en] getNet]
set ::new_cells {}
set ::new_registers {}
set ::clock_ports {}
set ::sweep {}
set ::touched {}
set ::port_buffers {}
set ::open_ends {}

proc touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}

proc pin_net {instance pin} {
  set inst [$::block findInst $instance]
  if {$inst eq "NULL"} {
    utl::error FLW 961 "the database has no $instance"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 962 "$instance/$pin is not connected"
  }
  return $net
}

# Where a reset leaves its logic: back from a register's pin through the
# buffers and inverters of its tree
proc logic_root {instance pin} {
  set net [pin_net $instance $pin]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {__(clk)?(buf|inv)_\d+$} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# An input port's net inside the block: the net behind its input buffer
proc port_net {port} {
  set net [[$::block findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  foreach load $loads {
    if {[regexp {__(clk)?buf_\d+$} [[[$load getInst] getMaster] getName]]} {
      return [[[$load getInst] findITerm X] getNet]
    }
  }

  # Where the port feeds an inverter only, the new logic gets a buffer of its own.
  set name [string map {[ _ ] _} "upset_eco_input_$port"]
  set buffer [$::block findInst $name]
  if {$buffer eq "NULL"} {
    set output [odb::dbNet_create $::block "${name}_net"]
    new_cell sky130_fd_sc_hd__buf_2 $name [list A $net X $output]
    set buffer [$::block findInst $name]
    dict set ::port_buffers $name [[[lindex $loads 0] getInst] getLocation]
  }
  return [[$buffer findITerm X] getNet]
}

proc free_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ::sweep [[$iterm getInst] getName]
      $iterm disconnect
    }
  }
  touch $net
  return $net
}

# New logic takes the next drive strength up where the library has one, since
# it often lands further from its loads than synthesis assumed.
proc new_cell {master name connections} {
  if {[regexp {^(.*)_1$} $master -> kind] && ![string match *conb* $master] && [$::db findMaster ${kind}_2] ne "NULL"} {
    set master ${kind}_2
  }
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend ::new_cells $inst
}

# New flops are scan flops from the start, as the scan swap makes them, and
# of the next drive strength up from size 1: the copies stand apart, so their
# outputs reach further to their vote than synthesis assumed.
proc new_register {master name} {
  regexp {^sky130_fd_sc_hd__([a-z]+)_(\d+)$} $master -> kind size
  if {$size == 1 && [$::db findMaster sky130_fd_sc_hd__s${kind}_2] ne "NULL"} {
    set size 2
  }
  set inst [odb::dbInst_create $::block [$::db findMaster sky130_fd_sc_hd__s${kind}_$size] $name]
  [$inst findITerm SCE] connect $::scan_enable
  lappend ::new_registers $inst
}

proc new_q {name pin} {
  set inst [$::block findInst $name]
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $::block "${name}_$pin"]
  }
  return [$iterm getNet]
}

proc join_pin {instance pin net} {
  set iterm [[$::block findInst $instance] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    touch $old
    set driver [$old getFirstOutput]
    if {$driver ne "NULL"} {
      lappend ::sweep [[$driver getInst] getName]
    }
  }
  $iterm connect $net
  touch $net
}

# Every functional load of a register's output moves to the vote of its
# copies; the vote itself and the scan chain stay on the register.
proc take_loads {from to vote} {
  foreach iterm [$from getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD" || [[$iterm getInst] getName] eq $vote} {
      continue
    }
    $iterm disconnect
    $iterm connect $to
  }
  touch $from
  touch $to
}

proc clock_of {instance port} {
  dict set ::clock_ports $instance $port
}

# A register that the patch removes leaves its scan chain first: the scan
# input (or the scan_out port) that its output reaches, through buffers and
# delay cells, is joined to its own scan input. Cells that then drive nothing
# are swept with the rest.
proc leave_chain {instance} {
  set inst [$::block findInst $instance]
  set scan_in [[$inst findITerm SCD] getNet]
  set pending [list [[$inst findITerm Q] getNet]]
  set ends {}
  set visited {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend visited $net
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend ends [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend ends [list pin $iterm]
      } elseif {[regexp {__(buf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+|inv|clkinv|bufinv)_\d+$} [[$cell getMaster] getName]]} {
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  # The next register may have left the chain already at its end: the open
  # end then moves back to this register's scan input.
  if {[llength $ends] == 0} {
    foreach net $visited {
      set index [lsearch -exact -index 1 $::open_ends $net]
      if {$index >= 0} {
        lset ::open_ends $index 1 $scan_in
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
          lappend ::sweep [[$driver getInst] getName]
        }
        [$inst findITerm SCD] disconnect
        return
      }
    }
  }
  if {[llength $ends] != 1} {
    utl::error FLW 964 "$instance reaches [llength $ends] scan inputs, not one"
  }
  lassign [lindex $ends 0] kind end
  set former [$end getNet]
  $end disconnect

  # A chain that ended on the register ends on a new flop of its clock instead,
  # since its predecessor may be a synchronizer's first stage.
  if {$kind eq "port"} {
    lappend ::open_ends [list $end $scan_in [[$inst findITerm CLK] getNet]]
  } else {
    $end connect $scan_in
  }
  touch $scan_in
  touch $former
  set driver [$former getFirstOutput]
  if {$driver ne "NULL"} {
    lappend ::sweep [[$driver getInst] getName]
  }
  [$inst findITerm SCD] disconnect
}

proc remove_register {instance} {
  set inst [$::block findInst $instance]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      touch $net
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [$driver getInst] ne $inst} {
        lappend ::sweep [[$driver getInst] getName]
      }
    }
  }
  odb::dbInst_destroy $inst
}

# Cells of both nets before the patch, to find the 1.0 cells later
set old_cells {}
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] 1
}


# Helpers for new clock cells
set ::trunk_cells {}
set ::trunk_new_nets {}
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc trunk_cell {master name input x y} {
  set inst [odb::dbInst_create $::block $master $name]
  [$inst findITerm A] connect $input
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $inst
  touch $input
  return $inst
}

proc trunk_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  lappend ::trunk_new_nets $net
  return $net
}

# Legalizes the cells listed in movable, every other placed cell locked
proc legalize {movable} {
  set free {}
  foreach inst $movable {
    dict set free [$inst getName] 1
  }
  set held {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  # A tie cell beside some cells breaks the poly rule npc.2 without padding.
  set_placement_padding -masters [get_lib_cells sky130_fd_sc_hd__conb_1] -left 1 -right 1
  detailed_placement
  set_placement_padding -masters [get_lib_cells sky130_fd_sc_hd__conb_1] -left 0 -right 0
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Long trunk stretches: moves and repeaters, as the settings name them
# A trunk net over the slew limit whose driver is already the largest of its
# kind is left as it is, unless UPSET_TRUNK_MOVES or UPSET_TRUNK_REPEATERS
# names it (as net:fraction). A move takes its driver that fraction of the
# way toward the middle of its loads; a repeater (clkbuf_16 unless the setting
# names a master) placed there takes all its loads, and several fractions give
# a chain. The release uses two clkinv_16 on the spine of channel 0; the moves
# and the other repeaters that were tried are off: runs/upset-eco.rst gives
# what each did.
proc stretch_point {net fraction} {
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] dx dy
  set loads {}
  set sx 0.0
  set sy 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      lassign [[$iterm getInst] getLocation] lx ly
      set sx [expr {$sx + $lx}]
      set sy [expr {$sy + $ly}]
    }
  }
  set count [llength $loads]
  return [list $driver $dx $dy [expr {round($dx + $fraction * ($sx / $count - $dx))}] \
    [expr {round($dy + $fraction * ($sy / $count - $dy))}] $loads]
}
proc microns {x y} {
  return [format "(%.1f, %.1f) um" [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}
set moved_drivers {}
set stretch_repeaters {}
foreach name $slow_trunks {
  set net [$block findNet $name]
  set move [lsearch -inline -glob $::env(UPSET_TRUNK_MOVES) $name:*]
  set repeat [lsearch -inline -glob $::env(UPSET_TRUNK_REPEATERS) $name:*]
  if {$move ne ""} {
    lassign [stretch_point $net [lindex [split $move :] 1]] driver dx dy x y loads
    $driver setDoNotTouch 0
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    $driver setDoNotTouch 1
    touch $net
    touch [[$driver findITerm A] getNet]
    lappend moved_drivers $driver
    puts "upset_eco: [$driver getName] moved from [microns $dx $dy] to [microns $x $y] for $name"
  } elseif {$repeat ne ""} {
    # net:fractions[:master]; a chain of inverters must keep the polarity
    lassign [split $repeat :] - fractions master
    if {$master eq ""} {
      set master sky130_fd_sc_hd__clkbuf_16
    }
    set fractions [split $fractions ,]
    if {[string match *inv* $master] && [llength $fractions] % 2} {
      utl::error FLW 967 "$repeat: an odd number of inverters would invert the clock"
    }
    set points [lmap fraction $fractions {stretch_point $net $fraction}]
    set loads [lindex $points 0 5]
    set input $net
    set index 0
    foreach point $points {
      lassign $point driver dx dy x y
      set repeater [trunk_cell [$db findMaster $master] ${name}_repeater_[incr index]_buffer $input $x $y]
      set far [trunk_net ${name}_far_$index]
      [output_of $repeater] connect $far
      touch $far
      lappend stretch_repeaters $repeater
      puts "upset_eco: [$repeater getName] ($master) at [microns $x $y] on $name"
      set input $far
    }
    # The loads are trunk cells, kept from the repairs: the mark is lifted for the move.
    foreach iterm $loads {
      set load [$iterm getInst]
      set kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input
      $load setDoNotTouch $kept
    }
    puts "upset_eco: [$input getName] takes the [llength $loads] loads of $name"
  } else {
    puts "upset_eco: $name at [dict get $slow_slews $name] ns is left as it is: its driver is the largest of its kind"
  }
}

# A repeater's nets are routed on their own, before the patch's nets: the
# repeaters are legalized first, where the patch's cells do not compete for
# their sites, and the stretch's nets take their global route while every other
# net keeps the 1.0 route, so that they can take the stretch's old tracks.
set routed_stretch 0
if {[llength $stretch_repeaters]} {
  legalize $stretch_repeaters
  set stretch_nets $::touched
  foreach net $stretch_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set ::trunk_layers $trunk_layers
  set ::trunk_net_names [lmap net [trunk_nets] {$net getName}]
  set ::env(GLOBAL_ROUTE_ARGS) ""
  source $::env(TRUNK_LAYER_HOOK)
  puts "upset_eco: global route of the stretch's nets first: [lmap net $stretch_nets {$net getName}]"
  global_route -end_incremental
  global_route -start_incremental
  set routed_stretch 1
}

source $::env(UPSET_PATCH)

# Dead logic
# A cell whose outputs no longer reach any load goes, with the antenna diodes
# on its nets, and its inputs' drivers are looked at in turn.
proc live_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set removed {}
while {[llength $::sweep]} {
  set inst [$block findInst [lindex $::sweep 0]]
  set ::sweep [lrange $::sweep 1 end]
  if {$inst eq "NULL"} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[regexp {__(s?e?df|dl|sdl)} $master] || [[$inst getMaster] isBlock]} {
    continue
  }
  set live 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [live_loads [$iterm getNet]]} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    touch $net
    if {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend ::sweep [[$driver getInst] getName]
      }
    } else {
      foreach load [$net getITerms] {
        if {[string match *__diode_* [[[$load getInst] getMaster] getName]]} {
          lappend removed [[$load getInst] getName]
          odb::dbInst_destroy [$load getInst]
        }
      }
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
}
# A new inverter or buffer with many loads gets a larger size.
foreach inst $::new_cells {
  set master [[$inst getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__(?:inv|buf|clkbuf))_(\d+)$} $master -> kind size]} {
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set loads [llength [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
  set wanted [expr {$loads >= 8 ? 8 : ($loads >= 3 ? 4 : $size)}]
  if {$wanted > $size && [$db findMaster ${kind}_$wanted] ne "NULL"} {
    $inst swapMaster [$db findMaster ${kind}_$wanted]
  }
}

set stream [open $out/removed.txt w]
puts $stream [join [lsort $removed] \n]
close $stream
puts "upset_eco: [llength $::new_registers] flops and [llength $::new_cells] cells added, [llength $removed] cells removed"

# Placement
# Each new cell starts at the middle of the placed cells it connects to, in a
# few passes so that chains of new cells follow their ends. The copies of a
# triplicated bit then start on a triangle round that point, at twice the
# spacing from its middle, so that their outlines stay apart however the
# legalizer moves them.
proc neighbours_middle {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] eq [$::scan_enable getName]} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell getPlacementStatus] ne "NONE" && [$cell getPlacementStatus] ne "UNPLACED"} {
        lassign [$cell getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# The register block's cells stay in its region, the middle channel between
# the SRAM columns (specification, Floorplan), as the floorplan check's units
# rule asks; cells of other units go where their connections are.
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set ::channel_west 0
set ::channel_east [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box xMax] <= $middle} {
      set ::channel_west [expr {max($::channel_west, [$box xMax])}]
    }
    if {[$box xMin] >= $middle} {
      set ::channel_east [expr {min($::channel_east, [$box xMin])}]
    }
  }
}
set ::channel_margin [expr {round(10 * $dbu)}]
puts "upset_eco: register block region x [expr {$::channel_west / double($dbu)}] to [expr {$::channel_east / double($dbu)}] um"

proc in_region {inst x} {
  if {![string match u_registers.* [string map {\\ {}} [$inst getName]]]} {
    return $x
  }
  set width [[$inst getMaster] getWidth]
  return [expr {min(max($x, $::channel_west + $::channel_margin), $::channel_east - $::channel_margin - $width)}]
}

set added [concat $::new_registers $::new_cells]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set point [neighbours_middle $inst]
    if {[llength $point]} {
      $inst setLocation [in_region $inst [lindex $point 0]] [lindex $point 1]
      $inst setPlacementStatus PLACED
    }
  }
}

set copies {}
foreach inst $::new_registers {
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  if {[regexp {^(.*)\.(copy_|stage_)(\d)(\[\d+\])?\$.*$} $name -> group kind index bit]} {
    dict lappend copies "$group.$kind$bit" [list $inst $index]
  }
}
# A synchronizer's first copy is a 1.0 flop, which stays where it is and
# takes the middle of the triangle. copy_sets holds every set with all three
# flops: instance, copy index, and whether the ECO may move it.
set copy_sets {}
dict for {key members} $copies {
  if {[llength $members] == 3} {
    set radius [expr {round($spacing * 2.0 * $dbu)}]
    set xs {}
    set ys {}
    foreach member $members {
      lassign [[lindex $member 0] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  } else {
    set radius [expr {round($spacing * 2.0 * $dbu)}]
    regexp {^(.*)\.stage_(\[\d+\])?$} $key -> group bit
    set first ""
    foreach name [dict keys $old_cells] {
      if {[string first "$group.stage$bit\$" [string map {\\[ [ \\] ]} $name]] == 0 && [regexp {__s?df} [[[$block findInst $name] getMaster] getName]]} {
        set first [$block findInst $name]
      }
    }
    if {$first eq ""} {
      utl::error FLW 963 "no 1.0 flop $group.stage$bit"
    }
    lassign [$first getLocation] cx cy
  }
  set cx [in_region [lindex $members 0 0] $cx]
  foreach member $members {
    lassign $member inst index
    set angle [expr {2.0 * 3.14159265 * $index / 3.0}]
    $inst setLocation [in_region $inst [expr {$cx + round($radius * cos($angle))}]] [expr {$cy + round($radius * sin($angle))}]
  }
  if {[llength $members] == 2} {
    dict set copy_sets $key [concat [list [list $first 0 0]] [lmap member $members {list {*}$member 1}]]
  } else {
    dict set copy_sets $key [lmap member $members {list {*}$member 1}]
  }
}

# Clock
# New flops get leaf buffers of their own, one for every group of at most
# eight within 60 um, each a copy of the nearest 1.0 leaf buffer of their
# clock on the same feed, so that no 1.0 leaf takes more load. A 1.0 leaf is
# the clock net of a 1.0 flop that reaches its port through buffers alone.
proc root_port {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf\w*|dlygate\w*)_\d+$} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set leaf_flops {}
set root_of {}
foreach inst [$block getInsts] {
  if {![dict exists $old_cells [$inst getName]] || ![regexp {__s?e?df} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {![dict exists $root_of [$net getName]]} {
    dict set root_of [$net getName] [root_port $net]
  }
  set port [dict get $root_of [$net getName]]
  if {$port ne ""} {
    dict lappend leaf_flops $port $inst
  }
}

proc nearest {inst candidates} {
  lassign [$inst getLocation] x y
  set best ""
  set distance 0
  foreach other $candidates {
    lassign [$other getLocation] ox oy
    set d [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $d < $distance} {
      set best $other
      set distance $d
    }
  }
  return $best
}

# A new input buffer goes where the port's first cell stood.
foreach {name location} $::port_buffers {
  [$block findInst $name] setLocation {*}$location
}

set leaf_buffers {}
dict for {port flops} $leaf_flops {
  foreach flop $flops {
    set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    if {![dict exists $leaf_buffers $port] || [lsearch -exact [dict get $leaf_buffers $port] [$driver getInst]] < 0} {
      dict lappend leaf_buffers $port [$driver getInst]
    }
  }
}

set clock_report [open $out/scan_and_clock.txt w]
set new_by_port {}
foreach inst $::new_registers {
  dict lappend new_by_port [dict get $::clock_ports [$inst getName]] $inst
}
set leaf_count 0
set new_leaves {}
# A leaf buffer serves new flops within 60 um of the first of its group, at
# most eight; on clk_apb, whose one feed net drives all its leaves, at most
# sixteen within 100 um, so that the feed takes fewer new loads.
dict for {port pending} $new_by_port {
  if {$port eq "clk_apb"} {
    set ::leaf_reach [expr {100 * $dbu}]
    set leaf_size 16
  } else {
    set ::leaf_reach [expr {60 * $dbu}]
    set leaf_size 8
  }
  while {[llength $pending]} {
    set seed [lindex $pending 0]
    lassign [$seed getLocation] sx sy
    set ranked [lsort -integer -index 1 [lmap inst $pending {
      lassign [$inst getLocation] x y
      list $inst [expr {abs($x - $sx) + abs($y - $sy)}]
    }]]
    set group {}
    set rest {}
    foreach pair $ranked {
      if {[llength $group] < $leaf_size && [lindex $pair 1] <= $::leaf_reach} {
        lappend group [lindex $pair 0]
      } else {
        lappend rest [lindex $pair 0]
      }
    }
    set pending $rest
    set xs [lmap inst $group {lindex [$inst getLocation] 0}]
    set ys [lmap inst $group {lindex [$inst getLocation] 1}]
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set best ""
    set distance 0
    foreach leaf [dict get $leaf_buffers $port] {
      lassign [$leaf getLocation] lx ly
      set d [expr {abs($lx - $cx) + abs($ly - $cy)}]
      if {$best eq "" || $d < $distance} {
        set best $leaf
        set distance $d
      }
    }
    set feed [[$best findITerm A] getNet]
    set name upset_eco_clock_[incr leaf_count]
    set leaf_net [odb::dbNet_create $block ${name}_net]
    $leaf_net setSigType CLOCK
    set buffer [odb::dbInst_create $block [$best getMaster] $name]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $leaf_net
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    lappend ::new_cells $buffer
    foreach inst $group {
      [$inst findITerm CLK] connect $leaf_net
    }
    touch $feed
    touch $leaf_net
    puts $clock_report "$name ([[$best getMaster] getName]) on [$feed getName] beside [$best getName], [llength $group] flops: [lmap inst $group {$inst getName}]"
    dict lappend new_leaves [$feed getName] $buffer
  }
}
# A feed net that would take more than two new leaves keeps its 1.0 loads
# and wires: the new leaves hang on a copy of its driver, on the same input
# and beside it.
dict for {feed_name leaves} $new_leaves {
  if {[llength $leaves] <= 2} {
    continue
  }
  set feed [$block findNet $feed_name]
  set driver [[$feed getFirstOutput] getInst]
  lassign [$driver getLocation] dx dy
  set copy [trunk_cell [$driver getMaster] ${feed_name}_upset_buffer [[$driver findITerm A] getNet] $dx $dy]
  set copy_net [trunk_net ${feed_name}_upset]
  [output_of $copy] connect $copy_net
  foreach leaf $leaves {
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $copy_net
  }
  touch $copy_net
  set ::touched [lsearch -all -inline -not -exact $::touched $feed]
  lappend ::new_cells $copy
  puts $clock_report "[$copy getName] ([[$driver getMaster] getName]) beside [$driver getName] drives the [llength $leaves] new leaves of $feed_name"
}
close $clock_report

# New inputs from a port
# A new input fed, through buffers and inverters only, from an input port
# (other than a clock) is joined to that port's buffer tree near it, at the
# places the cells take before legalization. Inputs from a port that both
# modes hold constant (scan_en and test_mode, found from the functional
# constraints) get buffers of their own, one buf_4 for every group of at
# most twelve within 80 um, fed once it stands from the nearest net of the
# tree of their polarity whose driver is of size 4 or more and has fewer than
# sixteen loads, through a shared buf_8 where that lies over 150 um off,
# since the repairs, which time each mode with the port constant,
# see no transition on such nets. Any other input takes the net of the tree,
# of its polarity, whose driver stands nearest to it, among nets with fewer
# than 24 loads, and the repairs mend what that leaves.
set ::pass_cell {__(buf|clkbuf|inv|clkinv|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$}
proc inverting {inst} {
  return [regexp {__(clk)?inv_\d+$} [[$inst getMaster] getName]]
}

# Port and polarity of a net, through pass cells up to an input port
proc port_of {net} {
  set parity 0
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $parity]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp $::pass_cell [[[$driver getInst] getMaster] getName]]} {
      return {}
    }
    set parity [expr {$parity ^ [inverting [$driver getInst]]}]
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Every net of a port's tree: net, polarity, driver's place, loads
proc port_tree {port} {
  if {[dict exists $::port_trees $port]} {
    return [dict get $::port_trees $port]
  }
  set bterm [$::block findBTerm $port]
  set pending [list [list [$bterm getNet] 0]]
  set tree {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    set driver [$net getFirstOutput]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[regexp $::pass_cell [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        set output [output_of $inst]
        if {[$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$parity ^ [inverting $inst]}]]
        }
      }
    }
    if {$driver ne "NULL" && ![[$driver getInst] isDoNotTouch]} {
      lassign [[$driver getInst] getLocation] x y
      lappend tree [list $net $parity $x $y $loads]
    }
  }
  dict set ::port_trees $port $tree
  return $tree
}

set ::port_trees {}
set clock_inputs {clk_line clk_apb}
set reach_report [open $out/port_loads.txt w]
set moved_loads 0
set held_inputs {}
set ::fanout_feeds {}
foreach inst [concat $::new_registers $::new_cells] {
  # A new buffer or inverter is a branch of the tree itself.
  if {[regexp $::pass_cell [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] ix iy
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set root [port_of $net]
    if {![llength $root] || [lindex $root 0] in $clock_inputs} {
      continue
    }
    lassign $root port parity
    if {$port in $constant_ports} {
      dict lappend held_inputs [list $port $parity] $iterm
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set now 1e12
    } else {
      lassign [[$driver getInst] getLocation] dx dy
      set now [expr {abs($dx - $ix) + abs($dy - $iy)}]
    }
    set best ""
    set distance $now
    foreach entry [port_tree $port] {
      lassign $entry candidate candidate_parity x y loads
      if {$candidate_parity != $parity || $loads >= 24 || $candidate eq $net} {
        continue
      }
      set d [expr {abs($x - $ix) + abs($y - $iy)}]
      if {$d + 20 * $dbu < $distance} {
        set best $candidate
        set distance $d
      }
    }
    if {$best eq ""} {
      continue
    }
    $iterm disconnect
    $iterm connect $best
    touch $net
    touch $best
    incr moved_loads
    # The tree's load counts follow the move.
    set tree [dict get $::port_trees $port]
    set index [lsearch -exact -index 0 $tree $best]
    lset tree $index 4 [expr {[lindex $tree $index 4] + 1}]
    dict set ::port_trees $port $tree
    puts $reach_report [format "%-40s %-6s %-12s from %s (%s um) to %s (%.0f um)" [$inst getName] [[$iterm getMTerm] getName] $port \
      [$net getName] [expr {$driver eq "NULL" ? "port" : round($now / double($dbu))}] [$best getName] [expr {$distance / double($dbu)}]]
  }
}
puts "upset_eco: $moved_loads new inputs moved to a nearer net of their port's tree"

# Buffers for the inputs from constant ports
set fanout_count 0
dict for {key iterms} $held_inputs {
  lassign $key port parity
  set pending $iterms
  while {[llength $pending]} {
    lassign [[[lindex $pending 0] getInst] getLocation] sx sy
    set ranked [lsort -integer -index 1 [lmap iterm $pending {
      lassign [[$iterm getInst] getLocation] x y
      list $iterm [expr {abs($x - $sx) + abs($y - $sy)}]
    }]]
    set group {}
    set rest {}
    foreach pair $ranked {
      if {[llength $group] < 12 && [lindex $pair 1] <= 80 * $dbu} {
        lappend group [lindex $pair 0]
      } else {
        lappend rest [lindex $pair 0]
      }
    }
    set pending $rest
    set xs [lmap iterm $group {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $group {lindex [[$iterm getInst] getLocation] 1}]
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set name upset_eco_fanout_[incr fanout_count]
    set output [odb::dbNet_create $block ${name}_net]
    set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_4] $name]
    [$buffer findITerm X] connect $output
    dict set ::fanout_feeds [$buffer getName] [list $port $parity]
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    lappend ::new_cells $buffer
    foreach iterm $group {
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $output
      touch $old
    }
    touch $output
    puts $reach_report [format "%-24s buf_4 for %2d inputs from %s" $name [llength $group] $port]
  }
}
puts "upset_eco: $fanout_count buffers for new inputs from constant ports"

# Legalization
# The register block's new flops are legalized first, alone, inside an
# inclusive region over the channel (every other cell locked, since the
# legalizer keeps unlisted movable cells out of a region); then the other new
# cells with the region taken off. The region stands again while the copies
# are spread, and goes before routing. The 1.0 cells hold still throughout,
# except the upsized ones.
proc make_region {} {
  set region [odb::dbRegion_create $::block upset_registers]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {$::channel_west + $::channel_margin}] [[$::block getCoreArea] yMin] \
    [expr {$::channel_east - $::channel_margin}] [[$::block getCoreArea] yMax]
  set group [odb::dbGroup_create $region upset_registers]
  foreach inst $::register_cells {
    $group addInst $inst
  }
  return [list $region $group]
}

proc drop_region {pair} {
  odb::dbGroup_destroy [lindex $pair 1]
  odb::dbRegion_destroy [lindex $pair 0]
}

set ::register_cells {}
set other_cells {}
foreach inst [concat $::new_registers $::new_cells] {
  if {[string match u_registers.* [string map {\\ {}} [$inst getName]]]} {
    lappend ::register_cells $inst
  } else {
    lappend other_cells $inst
  }
}
foreach name $upsized {
  lappend other_cells [$block findInst $name]
}
set other_cells [concat $other_cells $moved_drivers [expr {$routed_stretch ? {} : $stretch_repeaters}]]
set region [make_region]
legalize $::register_cells
drop_region $region
legalize $other_cells
set region [make_region]

# Copy distance
# The legalizer may pack copies together where free sites are few. A set
# whose closest pair, outline to outline, is under the spacing has one of
# those two flops (a new one, the later copy) moved further out from the
# others, in its own direction, and legalized alone, in up to eight rounds.
proc outline_gap {a b} {
  set p [$a getBBox]
  set q [$b getBBox]
  set dx [expr {max(0, max([$p xMin], [$q xMin]) - min([$p xMax], [$q xMax]))}]
  set dy [expr {max(0, max([$p yMin], [$q yMin]) - min([$p yMax], [$q yMax]))}]
  return [expr {hypot($dx, $dy)}]
}

proc closest_pair {members} {
  set best {}
  for {set i 0} {$i < [llength $members]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $members]} {incr j} {
      set d [outline_gap [lindex $members $i 0] [lindex $members $j 0]]
      if {![llength $best] || $d < [lindex $best 0]} {
        set best [list $d $i $j]
      }
    }
  }
  return $best
}

set wanted [expr {($spacing + 2.0) * $dbu}]
for {set round 1} {$round <= 8} {incr round} {
  set moved {}
  dict for {key members} $copy_sets {
    lassign [closest_pair $members] d i j
    if {$d >= $wanted} {
      continue
    }
    set pick [expr {[lindex $members $j 2] ? $j : $i}]
    if {![lindex $members $pick 2]} {
      utl::error FLW 967 "$key: no copy of the pair may move"
    }
    set inst [lindex $members $pick 0]
    set xs {}
    set ys {}
    foreach member $members {
      if {[lindex $member 0] ne $inst} {
        lassign [[lindex $member 0] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    set cx [expr {([lindex $xs 0] + [lindex $xs 1]) / 2.0}]
    set cy [expr {([lindex $ys 0] + [lindex $ys 1]) / 2.0}]
    set angle [expr {2.0 * 3.14159265 * [lindex $members $pick 1] / 3.0 + 0.5 * $round}]
    set radius [expr {$spacing * (2.0 + $round) * $dbu}]
    set x [in_region $inst [expr {round($cx + $radius * cos($angle))}]]
    set y [expr {round($cy + $radius * sin($angle))}]
    $inst setLocation $x $y
    lappend moved $inst
  }
  puts "upset_eco: copy distance round $round, [llength $moved] flops moved"
  if {![llength $moved]} {
    break
  }
  legalize $moved
}
foreach name $upsized {
  foreach iterm [[$block findInst $name] getITerms] {
    touch [$iterm getNet]
  }
}
drop_region $region

# The new logic and buffers move to the middle of what they connect to now
# that the flops stand, and are legalized again: a voter between its copies
# and its loads, a clock leaf buffer or a buffer for a constant port among
# the pins it drives.
proc loads_middle {inst} {
  set xs {}
  set ys {}
  foreach iterm [[[output_of $inst] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set centred {}
for {set pass 0} {$pass < 2} {incr pass} {
  foreach inst $::new_cells {
    if {[string match upset_eco_input_* [$inst getName]]} {
      continue
    }
    if {[string match upset_eco_clock_* [$inst getName]] || [string match upset_eco_fanout_* [$inst getName]]} {
      set point [loads_middle $inst]
    } else {
      set point [neighbours_middle $inst]
    }
    if {[llength $point]} {
      $inst setLocation {*}$point
      if {$pass == 0} {
        lappend centred $inst
      }
    }
  }
}
legalize $centred

# Feeds of the buffers for constant ports
proc nearest_feed {port parity px py} {
  set best {}
  foreach entry [port_tree $port] {
    lassign $entry candidate candidate_parity x y loads
    set driver [[$candidate getFirstOutput] getInst]
    if {$candidate_parity != $parity || $loads >= 16 || ![regexp {_(\d+)$} [[$driver getMaster] getName] -> size] || $size < 4} {
      continue
    }
    set d [expr {abs($x - $px) + abs($y - $py)}]
    if {![llength $best] || $d < [lindex $best 1]} {
      set best [list $candidate $d $x $y]
    }
  }
  if {![llength $best]} {
    utl::error FLW 968 "no net of the $port tree can feed a buffer near ($px, $py)"
  }
  return $best
}

proc count_load {port net} {
  set tree [dict get $::port_trees $port]
  set index [lsearch -exact -index 0 $tree $net]
  lset tree $index 4 [expr {[lindex $tree $index 4] + 1}]
  dict set ::port_trees $port $tree
}

# A buffer within 150 um of a feed joins it; the buffers further off share
# two buf_8 in a row for each port and polarity, one halfway from the feed
# to their middle, one at their middle.
set repeaters {}
set far {}
dict for {name key} $::fanout_feeds {
  lassign $key port parity
  set buffer [$block findInst $name]
  lassign [$buffer getLocation] bx by
  lassign [nearest_feed $port $parity $bx $by] best distance
  if {$distance > 150 * $dbu} {
    dict lappend far $key $buffer
    continue
  }
  [$buffer findITerm A] connect $best
  touch $best
  count_load $port $best
  puts $reach_report [format "%-24s fed from %s (%.0f um)" $name [$best getName] [expr {$distance / double($dbu)}]]
}
dict for {key buffers} $far {
  lassign $key port parity
  set xs [lmap buffer $buffers {lindex [$buffer getLocation] 0}]
  set ys [lmap buffer $buffers {lindex [$buffer getLocation] 1}]
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [nearest_feed $port $parity $cx $cy] best distance x y
  set name upset_eco_fanout_${port}_$parity
  set feed $best
  foreach {suffix px py} [list a [expr {($x + $cx) / 2}] [expr {($y + $cy) / 2}] b $cx $cy] {
    set repeater [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_8] ${name}_$suffix]
    [$repeater findITerm A] connect $feed
    set feed [odb::dbNet_create $block ${name}_${suffix}_net]
    [$repeater findITerm X] connect $feed
    $repeater setLocation $px $py
    $repeater setPlacementStatus PLACED
    lappend ::new_cells $repeater
    lappend repeaters $repeater
    touch $feed
  }
  foreach buffer $buffers {
    [$buffer findITerm A] connect $feed
  }
  touch $feed
  touch $best
  count_load $port $best
  puts $reach_report [format "%-24s two buf_8 fed from %s (%.0f um from the middle of %d buffers), feeds %s" $name [$best getName] \
    [expr {$distance / double($dbu)}] [llength $buffers] [lmap buffer $buffers {$buffer getName}]]
}
close $reach_report
if {[llength $repeaters]} {
  legalize $repeaters
}

set copy_report [open $out/copies.txt w]
dict for {key members} $copy_sets {
  lassign [closest_pair $members] d i j
  puts $copy_report [format "%-50s %7.1f um  %s to %s" $key [expr {$d / $dbu}] [[lindex $members $i 0] getName] [[lindex $members $j 0] getName]]
}
close $copy_report
check_placement -verbose



# Scan
# A chain that ended on a removed register ends on a new flop of its clock
# that is no synchronizer stage. Every other new flop goes into a chain just
# ahead of the nearest 1.0 flop of its clock.
set scan_report [open $out/scan_and_clock.txt a]
set chained {}
foreach open_end $::open_ends {
  lassign $open_end port_term scan_in clock_net
  set port [root_port $clock_net]
  set flop ""
  foreach inst [dict get $new_by_port $port] {
    if {[lsearch -exact $chained $inst] < 0 && ![string match *stage* [$inst getName]]} {
      set flop $inst
      break
    }
  }
  if {$flop eq ""} {
    utl::error FLW 966 "no new flop of $port can end the chain of [$port_term getName]"
  }
  [$flop findITerm SCD] connect $scan_in
  $port_term connect [new_q [$flop getName] Q]
  touch $scan_in
  touch [[$flop findITerm Q] getNet]
  lappend chained $flop
  puts $scan_report "[$flop getName]: ends the chain of [$port_term getName]"
}

foreach inst $::new_registers {
  if {[lsearch -exact $chained $inst] >= 0} {
    continue
  }
  set port [dict get $::clock_ports [$inst getName]]
  set after [nearest $inst [dict get $leaf_flops $port]]
  set scan_pin [$after findITerm SCD]
  set chain_net [$scan_pin getNet]
  $scan_pin disconnect
  [$inst findITerm SCD] connect $chain_net
  $scan_pin connect [new_q [$inst getName] Q]
  touch $chain_net
  touch [[$inst findITerm Q] getNet]
  puts $scan_report "[$inst getName]: scan in front of [$after getName]"
}
close $scan_report

# Routing
# Nets on new, removed, moved or rewired cells lose their wires. Trunk nets
# among them are routed first.
set trunk_names [lmap net [trunk_nets] {$net getName}]
set live_nets {}
foreach net $::touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  lappend live_nets $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set ::touched $live_nets
set ::trunk_layers $trunk_layers
set ::trunk_net_names $trunk_names
set ::env(GLOBAL_ROUTE_ARGS) ""
source $::env(TRUNK_LAYER_HOOK)
set ::eco_first_nets $trunk_names
set touched_trunks [lmap net $::touched {expr {[lsearch -exact $trunk_names [$net getName]] >= 0 ? [$net getName] : [continue]}}]
puts "upset_eco: [llength $::touched] nets to route, [llength $touched_trunks] of them trunk nets: $touched_trunks"
global_route -end_incremental
# The new trunk nets take the trunk rule for detailed routing, as every trunk
# net does after its global route, and the repairs leave the new trunk cells
# as they leave the others.
foreach net $::trunk_new_nets {
  assign_ndr -ndr $trunk_rule -net [$net getName]
}
foreach inst $::trunk_cells {
  $inst setDoNotTouch 1
}
source $::env(ECO_ROUTE_HOOK)

trunk_slews after
write_db $::env(UPSET_DB_OUT)
