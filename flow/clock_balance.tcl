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
  0.93 sky130_fd_sc_hd__clkdlybuf4s50_1
  0.47 sky130_fd_sc_hd__clkdlybuf4s15_1
  0.29 sky130_fd_sc_hd__clkbuf_2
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

# Corrections from the extraction
# The estimate reads each branch early against the open extractor that
# sign-off runs, by 0.1 to 0.3 ns, and differently from branch to branch
# (coupling to the signal routing, which is not there yet). With
# BALANCE_CORRECTIONS set, each branch's latest arrival is raised by its
# correction: the extracted arrival of a routed layout of the same
# placement less this estimate of it (scripts/balance_corrections.py).
# A branch without a correction gets the mean of all.
# The hook runs inside a procedure: the procedures below share these
# through the global namespace.
upvar #0 balance_corrections corrections balance_mean_correction mean_correction balance_priced priced \
  balance_below below
set corrections [dict create]
if {[info exists ::env(BALANCE_CORRECTIONS)] && $::env(BALANCE_CORRECTIONS) ne ""} {
  set stream [open $::env(BALANCE_CORRECTIONS)]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    # Names keep their backslashes, so the line is split, not read as a list.
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] != 2 || ![string is double -strict [lindex $words 1]]} {
      utl::error FLW 950 "balance corrections: cannot read the line '$line'"
    }
    dict set corrections [lindex $words 0] [lindex $words 1]
  }
  close $stream
  if {[dict size $corrections] == 0} {
    utl::error FLW 951 "balance corrections: $::env(BALANCE_CORRECTIONS) holds none"
  }
}
set mean_correction 0.0
if {[dict size $corrections]} {
  set mean_correction [expr {[tcl::mathop::+ {*}[dict values $corrections]] / [dict size $corrections]}]
}
proc correction {inst} {
  global balance_corrections balance_mean_correction
  set name [$inst getName]
  if {[dict exists $balance_corrections $name]} {
    return [dict get $balance_corrections $name]
  }
  return $balance_mean_correction
}
set corrected 0
dict for {inst arrival} $latest {
  if {[dict exists $corrections [$inst getName]]} {
    incr corrected
  }
  dict set latest $inst [expr {$arrival + [correction $inst]}]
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
  dict set latest $inst [expr {[get_property $input_pin arrival_max_rise] + $median_depth + $mean_correction}]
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

# Second look
# The delay cells take more or less than their nominal delay, by their load
# and the slew they get. Priced again on a new global route, each branch that
# still lacks balance_step or more gets cells of its own, and then delay
# cells are swapped for faster or slower ones of the same footprint
# (clkdlybuf4s15, s18, s25 and s50 take 0.46, 0.48, 0.60 and 0.93 ns at ss)
# while that narrows the spread of the branches.
set swap_family {sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1
  sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}

proc price_branches {branches} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set arrivals [dict create]
  foreach inst $branches {
    set latest_pin ""
    set arrival 0.0
    foreach pin [branch_sinks $inst] {
      set value [get_property $pin arrival_max_rise]
      if {$latest_pin eq "" || $value > $arrival} {
        set latest_pin $pin
        set arrival $value
      }
    }
    dict set arrivals $inst [list $latest_pin $arrival]
  }
  return $arrivals
}

set priced_branches {}
foreach inst [dict keys $latest] {
  if {$inst ni $spare_gates} {
    lappend priced_branches $inst
  }
}
set added 0
set priced [price_branches $priced_branches]
dict for {inst entry} $priced {
  set missing [expr {$target - [lindex $entry 1] - [correction $inst]}]
  if {$missing >= $balance_step} {
    set cells [delay_branch $inst $missing [llength $delay_cells] $balance_step $delays]
    foreach delay $cells {
      $delay setDoNotTouch 1
    }
    lappend delay_cells {*}$cells
    incr added [llength $cells]
  }
}
if {$added} {
  detailed_placement
  set priced [price_branches $priced_branches]
}

# Delay cells in front of each branch, shared ones included, and the
# branches behind each delay cell
proc delay_cells_above {inst} {
  set cells {}
  set input [clock_input $inst]
  while {$input ne "" && [$input getNet] ne "NULL"} {
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set name [$driver getName]
    if {![string match clk_balance_*_buffer $name] && ![string match clk_line_rib_*_buffer $name]} {
      break
    }
    if {[string match clk_balance_* $name]} {
      lappend cells $driver
    }
    set input [clock_input $driver]
  }
  return $cells
}
set above [dict create]
set below [dict create]
dict for {inst entry} $priced {
  set cells [delay_cells_above $inst]
  dict set above $inst $cells
  foreach cell $cells {
    dict lappend below $cell $inst
  }
}
proc swap_cell {cell master} {
  set kept [$cell isDoNotTouch]
  $cell setDoNotTouch 0
  $cell swapMaster [[ord::get_db] findMaster $master]
  $cell setDoNotTouch $kept
}
# Each swappable delay cell, shared ones first, takes the variant that gives
# the narrowest spread of all branches (other branches as last read), and
# among equals the one that keeps its own branches most within the others'
# range; up to three sweeps.
proc corrected {inst} {
  global balance_priced
  return [expr {[get_property [lindex [dict get $balance_priced $inst] 0] arrival_max_rise] + [correction $inst]}]
}
proc read_all {} {
  global balance_priced
  set values [dict create]
  foreach inst [dict keys $balance_priced] {
    dict set values $inst [corrected $inst]
  }
  return $values
}
proc spread_of {values} {
  set list [dict values $values]
  return [expr {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list]}]
}
# Highest and lowest of the branches not in insts
proc others_range {values insts} {
  set high ""
  set low ""
  dict for {inst value} $values {
    if {$inst in $insts} {
      continue
    }
    if {$high eq "" || $value > $high} {
      set high $value
    }
    if {$low eq "" || $value < $low} {
      set low $value
    }
  }
  return [list $low $high]
}
proc group_cost {insts low high} {
  set group_high $high
  set group_low $low
  set outside 0.0
  foreach inst $insts {
    set value [corrected $inst]
    set group_high [expr {max($group_high, $value)}]
    set group_low [expr {min($group_low, $value)}]
    set outside [expr {$outside + max(0.0, $value - $high) + max(0.0, $low - $value)}]
  }
  return [expr {$group_high - $group_low + 0.1 * $outside}]
}

set values [read_all]
set spread_before [spread_of $values]
set swaps 0
set order [lsort -command {apply {{a b} {
  expr {[llength [dict get $::balance_below $b]] - [llength [dict get $::balance_below $a]]}
}}} [dict keys $below]]
for {set sweep 0} {$sweep < 3} {incr sweep} {
  set changed 0
  set values [read_all]
  foreach cell $order {
    set master [[$cell getMaster] getName]
    if {$master ni $swap_family} {
      continue
    }
    set insts [dict get $below $cell]
    lassign [others_range $values $insts] low high
    if {$low eq ""} {
      continue
    }
    set best_master $master
    set best [group_cost $insts $low $high]
    foreach option $swap_family {
      if {$option eq $master} {
        continue
      }
      swap_cell $cell $option
      set cost [group_cost $insts $low $high]
      if {$cost < $best - 0.002} {
        set best $cost
        set best_master $option
      }
    }
    swap_cell $cell $best_master
    if {$best_master ne $master} {
      incr swaps
      incr changed
    }
    foreach inst $insts {
      dict set values $inst [corrected $inst]
    }
  }
  if {$changed == 0} {
    break
  }
}
puts [format "clock_balance: second look added %d delay cells; %d swaps in %d sweeps took the spread of the corrected estimate from %.3f to %.3f ns" \
  $added $swaps [expr {$sweep + 1}] $spread_before [spread_of [read_all]]]

# Record of the balance: each branch's estimated latest arrival, its
# correction, and the delay cells in front of it
set stream [open $::env(REPORTS_DIR)/clock_balance.txt w]
puts $stream "# branch estimate_ns correction_ns delay_cells (target [format %.3f $target] ns, $corrected corrections read)"
dict for {inst entry} $priced {
  puts $stream [format "%s %.4f %.4f %s" [$inst getName] [get_property [lindex $entry 0] arrival_max_rise] \
    [correction $inst] [join [lmap cell [dict get $above $inst] {string cat [$cell getName] : [string map {sky130_fd_sc_hd__ {}} [[$cell getMaster] getName]]}] ,]]
}
close $stream
puts "clock_balance: [llength $delay_cells] delay cells in all"
source $::env(LAYER_PARASITICS_FILE)
