# Scan chains, stitched by location after the first global placement
# Each chain holds the flops of one clock. A clock gets chains in proportion
# to its flops, and each chain a wedge of the die seen from the scan pins in
# the north, walked outwards on one side and back on the other, so that both
# ends lie near the pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {50 * $dbu}]

set chain_count [llength [get_ports scan_in*]]
if {$chain_count == 0 || $chain_count != [llength [get_ports scan_out*]]} {
  utl::error FLW 912 "scan_in and scan_out differ in width"
}

# Chain ends: the middle of the scan pins' region
set region [[$block findBTerm {scan_in[0]}] getConstraintRegion]
set anchor_x [expr {([$region xMin] + [$region xMax]) / 2.0}]
set anchor_y [expr {([$region yMin] + [$region yMax]) / 2.0}]

# Flops by clock
# Spare flip-flops join the chains after the last global placement.
set domains {}
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__s(e)?df} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
  }
  set clocks [lsort [lmap clock [get_property [sta::find_pin [$inst getName]/[[$clock_pin getMTerm] getName]] clocks] {get_name $clock}]]
  if {$clocks eq ""} {
    utl::error FLW 913 "[$inst getName] has no clock"
  }
  lassign [$inst getLocation] x y
  set angle [expr {atan2($anchor_y - $y, $x - $anchor_x)}]
  set radius [expr {hypot($x - $anchor_x, $y - $anchor_y)}]
  dict lappend domains [join $clocks +] [list $inst $angle $radius]
}

# Chains per clock, at least one each
set total 0
dict for {domain flops} $domains {
  incr total [llength $flops]
}
set shares {}
dict for {domain flops} $domains {
  dict set shares $domain [expr {max(1, round($chain_count * [llength $flops] / double($total)))}]
}
while {[tcl::mathop::+ {*}[dict values $shares]] != $chain_count} {
  set sum [tcl::mathop::+ {*}[dict values $shares]]
  set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
  dict incr shares $largest [expr {$sum > $chain_count ? -1 : 1}]
}

proc walk {flops outwards band} {
  set banded {}
  foreach flop $flops {
    dict lappend banded [expr {int([lindex $flop 2] / $band)}] $flop
  }
  set order {}
  set forward 1
  foreach key [lsort -integer [expr {$outwards ? "-increasing" : "-decreasing"}] [dict keys $banded]] {
    set sweep [lsort -real -index 1 [dict get $banded $key]]
    if {!$forward} {
      set sweep [lreverse $sweep]
    }
    lappend order {*}$sweep
    set forward [expr {!$forward}]
  }
  return $order
}

proc loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc feeds_only_a_flop {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set loads [loads $net]
  return [expr {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"
                && [string match *df* [[[[lindex $loads 0] getInst] getMaster] getName]]}]
}

set chains {}
dict for {domain flops} [lsort -stride 2 $domains] {
  set flops [lsort -real -index 1 $flops]
  set count [dict get $shares $domain]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * [llength $flops] / $count}]
    set last [expr {($k + 1) * [llength $flops] / $count - 1}]
    set wedge [lrange $flops $first $last]
    set half [expr {[llength $wedge] / 2}]
    set order [concat [walk [lrange $wedge 0 [expr {$half - 1}]] 1 $band] \
                      [walk [lrange $wedge $half end] 0 $band]]
    set order [lmap flop $order {lindex $flop 0}]
    # A chain must not end on the first stage of a synchronizer.
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [feeds_only_a_flop [lindex $order $end]]} {
      incr end -1
    }
    set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] \
                      [list [lindex $order $end]]]
    lappend chains [list $domain $order]
  }
}

proc q_net {block flop} {
  set pin [$flop findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

# Stitch
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain domain order
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $order {
    [$flop findITerm SCD] connect $previous
    set previous [q_net $block $flop]
  }

  # The RTL ties scan_out low; the tie and its buffers go once they drive nothing.
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port connect $previous
  while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [loads $tied]] == 0} {
    set next NULL
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      $iterm disconnect
      set busy 0
      set input NULL
      foreach pin [$driver getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          set busy 1
        } elseif {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          set input [$pin getNet]
        }
      }
      if {!$busy} {
        odb::dbInst_destroy $driver
        set next $input
      }
    }
    odb::dbNet_destroy $tied
    set tied $next
  }

  puts $report [format "%2d %-10s %5d %s %s" $index $domain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr index
}
close $report
puts "scan_stitch: [llength $chains] chains over [dict size $domains] clocks, $total flops"

source $::env(FLOW_DIR)/save_stage.tcl
