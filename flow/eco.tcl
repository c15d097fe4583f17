# Last repairs on the routed block in one mode, with incremental routing
# Timing comes from wires extracted at each corner with the sign-off rules.
# A session holds one mode, since the functional constraints leave hold
# between the two clocks untimed and scan shift times it. Cells that a repair
# adds or resizes are placed, the nets on them lose their wires, and the
# router joins them again, together with the trunk nets that the trunk report
# faults, which go first and alone.

set out $::env(ECO_DIR)
set mode $::env(ECO_MODE)
file mkdir $out
set corners {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)

# Libraries and design
define_corners {*}[dict keys $corners]
dict for {corner rc} $corners {
  read_liberty -corner $corner $::env(ECO_CELL_LIB)$corner.lib
  read_liberty -corner $corner $::env(ECO_SRAM_LIBERTY)
}
read_db $::env(ECO_DB_IN)
source $::env(FLOW_DIR)/layer_rc.tcl
set block [ord::get_db_block]
source $::env(FLOW_DIR)/clock_nets.tcl
source $::env(FLOW_DIR)/trunk_hold.tcl

set rule_file [open $::env(TRUNK_RULE)]
foreach line [split [read $rule_file] \n] {
  if {[string match "set *" $line]} {
    eval $line
  }
}
close $rule_file

proc extract_corners {} {
  dict for {corner rc} $::corners {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(ECO_RC_RULES).$rc.calibre
    write_spef $::out/$corner.spef
    read_spef -corner $corner $::out/$corner.spef
    file delete $::out/$corner.spef
  }
}

# Worst setup and hold slack by corner, one line each
proc record {tag} {
  set lines [list "$::mode, $tag"]
  foreach corner [dict keys $::corners] {
    lappend lines [format "  %-14s setup %7.3f  hold %7.3f" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  set stream [open $::out/slack_$::mode.txt a]
  puts $stream [join $lines \n]
  close $stream
  puts [join $lines \n]
}

# Trunk nets that the trunk report faults
proc trunk_faults {tag} {
  set def $::out/${::mode}_$tag.def
  set report $::out/trunks_${::mode}_$tag.txt
  file delete $report
  write_def $def
  catch {exec {*}$::env(ECO_TRUNK_REPORT) --def $def --out $report}
  file delete $def
  if {![file exists $report]} {
    utl::error FLW 950 "the trunk report wrote nothing for $tag"
  }
  set faults {}
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+): [\d.]+ um on .* at \(([\d.]+) ([\d.]+)\)$} $line -> name x y]} {
      lappend faults [list $name $x $y]
    }
  }
  close $stream
  return $faults
}

proc fault_nets {faults} {
  set names {}
  foreach fault $faults {
    if {[lindex $fault 0] ni $names} {
      lappend names [lindex $fault 0]
    }
  }
  return $names
}

# Signal nets with a pin near a fault, which lose their wires too, so that
# the trunk net finds room there
proc nets_near {faults reach} {
  if {$reach <= 0} {
    return {}
  }
  set dbu [$::block getDbUnitsPerMicron]
  set points [lmap fault $faults {list [expr {round([lindex $fault 1] * $dbu)}] [expr {round([lindex $fault 2] * $dbu)}]}]
  set reach [expr {round($reach * $dbu)}]
  set nets {}
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    set near 0
    foreach point $points {
      lassign $point x y
      if {[$box xMin] - $reach <= $x && $x <= [$box xMax] + $reach &&
          [$box yMin] - $reach <= $y && $y <= [$box yMax] + $reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# Cells as they stand, to find what a repair changed
proc cell_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc changed_nets {before} {
  set nets {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# New and resized cells move; every other cell stays where it is.
proc place_changes {before} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

file delete $out/slack_$mode.txt {*}[glob -nocomplain $out/trunks_${mode}_*.txt]
extract_corners
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
record before
set faults [trunk_faults before]
puts "eco: [llength [fault_nets $faults]] trunk nets with faults: [fault_nets $faults]"
set before [cell_state]

# Input port buffers
# The tree stage's repair took the buffer behind rst_apb_n out and put its
# loads on the port's net. An input port whose net reaches a pin of any
# cell but a buffer, an inverter or a diode gets a buffer beside its pin
# again.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [$net getITerms]
  set logic 0
  foreach iterm $loads {
    if {![regexp {__(buf|clkbuf|inv|clkinv|bufinv|dlygate\w*|dlymetal\w*|clkdlybuf\w*|diode)_\d+$} [[[$iterm getInst] getMaster] getName]]} {
      incr logic
    }
  }
  if {$logic == 0} {
    continue
  }
  set name [$bterm getName]
  set label [regsub -all {[][]} $name _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_6] port_buffer_${label}_$mode]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {max([$pin_box xMin], [[$block getCoreArea] xMin])}] [expr {max([$pin_box yMin], [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block port_buffered_${label}_$mode]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  puts "eco: input port $name buffered again ([llength $loads] loads)"
}

# Repairs
# Slew and load first, on the extracted wires, then hold and setup.
set_routing_layers -signal met1-met5 -clock [join $trunk_layers -]
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
if {[worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
place_changes $before

# Nets to route again
# The nets on changed cells lose their wires, and so do the trunk nets that
# the trunk report faults and the signal nets with a pin within eco_reach of
# a fault. A round that leaves faults routes those again, up to ECO_ROUNDS
# times.
set ::trunk_layers $trunk_layers
set ::trunk_net_names [lmap net [trunk_nets] {$net getName}]
set ::env(GLOBAL_ROUTE_ARGS) ""
source $::env(TRUNK_LAYER_HOOK)

set touched [changed_nets $before]
set best ""
if {[llength $touched] == 0} {
  set best [llength $faults]
  set kept 0
  write_db $::env(ECO_DB_OUT)
}
if {$best eq "0"} {
  global_route -end_incremental
}
for {set round 1} {$best ne "0" && $round <= $::env(ECO_ROUNDS)} {incr round} {
  foreach net [concat [lmap name [fault_nets $faults] {$block findNet $name}] [nets_near $faults $::env(ECO_REACH)]] {
    if {$net ne "NULL" && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: round $round routes [llength $touched] nets again"
  global_route -end_incremental

  # With no trunk fault to mend, the trunk nets that keep their wire are
  # held, as in the first detailed route: the router otherwise moves them to
  # make way for the repairs' nets, and a hold repair that touched no trunk
  # net left a new trunk fault. A round that mends faults holds nothing and
  # lets every trunk net go first, which the faulted nets need: held
  # neighbours left a faulted rib net among the inner FIFO's gates its faults
  # through five rounds.
  set ::eco_first_nets {}
  set held_trunks {}
  foreach net [trunk_nets] {
    if {[llength $faults] || [lsearch -exact $touched $net] >= 0} {
      lappend ::eco_first_nets [$net getName]
    } else {
      lappend held_trunks $net
    }
  }
  set holds [hold_nets $held_trunks $trunk_layers]
  source $::env(ECO_ROUTE_HOOK)
  release_nets $held_trunks $holds

  # The round with the fewest trunk faults is kept, or the design as it came
  # in (round 0) if the repairs changed no cell and no round did better.
  set faults [trunk_faults round$round]
  puts "eco: round $round leaves [llength $faults] trunk faults on [llength [fault_nets $faults]] nets: [fault_nets $faults]"
  extract_corners
  record "round $round, [llength $faults] trunk faults"
  if {$best eq "" || [llength $faults] < $best} {
    set best [llength $faults]
    set kept $round
    write_db $::env(ECO_DB_OUT)
  }
  if {$best == 0 || $round == $::env(ECO_ROUNDS)} {
    break
  }
  set touched {}
  global_route -start_incremental
}
set stream [open $out/slack_$mode.txt a]
puts $stream "kept round $kept with $best trunk faults"
close $stream
puts "eco: kept round $kept with $best trunk faults"
