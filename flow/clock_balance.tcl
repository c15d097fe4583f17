# Balance of the clock branches, priced on a first global route
source $::env(FLOW_DIR)/clock_nets.tcl
set block [ord::get_db_block]

# Trunks priced as routed, on the correlated layer RC of the flow
global_route -allow_congestion
estimate_parasitics -global_routing

# Targets
# Each tap and clock gate ends a branch of the trunk. A branch whose latest
# register comes earlier than the target, the latest of all branches but at
# most balance_cap, gets delay cells at its input until it comes within
# balance_step of the target. The correlated estimate reads the paths within
# a few percent of sign-off's extraction, so the cap is the specification's
# aim of 3.4 ns at ss less 0.05 ns.
set balance_cap 3.35
set balance_step 0.12
set delays {
  0.85 sky130_fd_sc_hd__clkdlybuf4s50_1
  0.45 sky130_fd_sc_hd__clkdlybuf4s15_1
  0.25 sky130_fd_sc_hd__clkbuf_2
}

proc branch_sinks {inst} {
  set sinks {}
  set pending [list $inst]
  while {[llength $pending]} {
    set cell [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[passes_clock [$iterm getInst]]} {
          lappend pending [$iterm getInst]
        } else {
          lappend sinks [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
  }
  return $sinks
}

proc latest_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
}

set branches {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match clk_line_tap_*_buffer $name]} {
    lappend branches $inst
  } elseif {[string match *dlclkp* $master]} {
    set net [[clock_input $inst] getNet]
    if {$net ne "NULL" && [string match clk_line_rib_* [$net getName]]} {
      lappend branches $inst
    }
  }
}

set latest {}
set spare_gates {}
set gate_depths {}
foreach inst $branches {
  set sinks [branch_sinks $inst]
  if {[llength $sinks] == 0} {
    lappend spare_gates $inst
    continue
  }
  dict set latest $inst [latest_arrival $sinks]
  if {[string match *dlclkp* [[$inst getMaster] getName]]} {
    set input [clock_input $inst]
    set input_pin [sta::find_pin [$inst getName]/[[$input getMTerm] getName]]
    lappend gate_depths [expr {[dict get $latest $inst] - [get_property $input_pin arrival_max_rise]}]
  }
}

set target [tcl::mathfunc::min $balance_cap [tcl::mathfunc::max {*}[dict values $latest]]]
set over 0
foreach arrival [dict values $latest] {
  if {$arrival > $target} {
    incr over
  }
}

# Spare clock gates drive no register. Each is balanced as if it drove a
# gated branch of median depth from the gate's input to its registers, so
# that registers an ECO hangs on it arrive near the target without a delay
# cell added then. Counted as arriving at 0 ns, each got 3.25 ns of delay.
set gate_depths [lsort -real $gate_depths]
set median_depth [lindex $gate_depths [expr {[llength $gate_depths] / 2}]]
foreach inst $spare_gates {
  set input [clock_input $inst]
  set input_pin [sta::find_pin [$inst getName]/[[$input getMTerm] getName]]
  dict set latest $inst [expr {[get_property $input_pin arrival_max_rise] + $median_depth}]
}

# Delay cells in front of a branch's input, named from index on; returns the
# cells, still free to be rewired.
proc delay_branch {inst missing index step delays} {
  set block [ord::get_db_block]
  set input [clock_input $inst]
  set feeding [$input getNet]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  lassign [$inst getLocation] x y
  set cells {}
  foreach {delay name} $delays {
    while {$missing >= $delay - $step / 2} {
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $name] clk_balance_${index}_buffer]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      set net [odb::dbNet_create $block clk_balance_$index]
      $net setSigType CLOCK
      $input disconnect
      [$cell findITerm A] connect $feeding
      [$cell findITerm X] connect $net
      $input connect $net
      lappend cells $cell
      set input [$cell findITerm A]
      set missing [expr {$missing - $delay}]
      incr index
    }
  }
  $inst setDoNotTouch $kept
  return $cells
}

# Delay shared by a rib's branches
# The delay that every branch of a rib lacks goes once in front of the rib
# buffer, and each branch gets only the rest. With a chain in front of every
# branch, the clusters of clock gates at the inner FIFOs held one or two
# delay cells and their trunk nets each, where met5 at the trunk's width
# and spacing has room for few.
set rib_branches {}
dict for {inst arrival} $latest {
  set rib [[clock_input $inst] getNet]
  dict lappend rib_branches $rib $inst
}
set delay_cells {}
set shared {}
set rib_delays 0
dict for {rib insts} $rib_branches {
  set least [tcl::mathfunc::min {*}[lmap inst $insts {expr {$target - [dict get $latest $inst]}}]]
  set rib_buffer ""
  foreach iterm [$rib getITerms] {
    if {[$iterm isOutputSignal]} {
      set rib_buffer [$iterm getInst]
    }
  }
  if {$least < $balance_step || ![string match clk_line_rib_*_buffer [$rib_buffer getName]]} {
    continue
  }
  set cells [delay_branch $rib_buffer $least [llength $delay_cells] $balance_step $delays]
  set added 0.0
  foreach cell $cells {
    set added [expr {$added + [lindex $delays [expr {[lsearch -exact $delays [[$cell getMaster] getName]] - 1}]]}]
  }
  foreach inst $insts {
    dict set shared $inst $added
  }
  lappend delay_cells {*}$cells
  incr rib_delays [llength $cells]
}
dict for {inst arrival} $latest {
  set missing [expr {$target - $arrival - ([dict exists $shared $inst] ? [dict get $shared $inst] : 0.0)}]
  if {$missing >= $balance_step && $arrival <= $target} {
    lappend delay_cells {*}[delay_branch $inst $missing [llength $delay_cells] $balance_step $delays]
  }
}

# clk_apb
# In scan shift the tester drives both clocks in phase, and the paths
# between the register blocks are timed then with both trees. The clk_apb
# tree is delayed to end with the clk_line tree, so that its short tree
# leaves no hold miss on them.
set apb_root [$block findInst clk_apb_root_buffer]
set apb_latest [latest_arrival [branch_sinks $apb_root]]
set missing [expr {$target - $apb_latest}]
if {$missing >= $balance_step} {
  lappend delay_cells {*}[delay_branch $apb_root $missing [llength $delay_cells] $balance_step $delays]
}

foreach delay $delay_cells {
  $delay setDoNotTouch 1
}
puts "clock_balance: [llength $branches] branches ([llength $spare_gates] spare gates at a median depth of\
  [format %.3f $median_depth] ns), $over over [format %.3f $target] ns, clk_apb from\
  [format %.3f $apb_latest] ns, [llength $delay_cells] delay cells ($rib_delays shared at rib buffers)"

detailed_placement
source $::env(LAYER_PARASITICS_FILE)

