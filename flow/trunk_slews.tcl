# Clock trunk at the slow corner on sign-off's own extraction: the worst slew
# at the loads of every trunk net, and the earliest and latest clock arrival
# at register and SRAM clock pins below each spine of clk_line. Reads the
# DEF and the slow corner's SPEF of a sign-off run (TRUNK_RUN) with the
# functional constraints, and writes TRUNK_REPORT.

read_liberty $::env(CELL_LIB)ss_100C_1v60.lib
read_liberty $::env(SRAM_LIBERTY)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(TRUNK_RUN)/layout/final.def
read_spef $::env(TRUNK_RUN)/parasitics/ss_100C_1v60.spef
set ::clock_tree_built 1
read_sdc $::env(TRUNK_SDC)
source $::env(FLOW_DIR)/clock_nets.tcl

set block [ord::get_db_block]
set rows {}
foreach net [trunk_nets] {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  set output [$net getFirstOutput]
  if {$output eq "NULL"} {
    set master port
    set loads [llength [$net getITerms]]
  } else {
    set master [[[$output getInst] getMaster] getName]
    set loads [expr {[llength [$net getITerms]] - 1}]
  }
  lappend rows [list [$net getName] $worst $master $loads]
}

# Register and SRAM clock pins below a net, through the cells that pass the clock
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[passes_clock $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[clock_sinks [$output getNet]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] in {CLK clk0 clk1}} {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

set stream [open $::env(TRUNK_REPORT) w]
puts $stream "Clock trunk at ss_100C_1v60 on the extraction of the sign-off run in $::env(TRUNK_RUN)"
puts $stream "(functional constraints, so arrivals carry the clock paths' derates)."
puts $stream ""
puts $stream [format "%-40s %8s  %-32s %5s" net slew_ns driver loads]
foreach row [lsort -real -decreasing -index 1 $rows] {
  lassign $row name slew master loads
  puts $stream [format "%-40s %8.3f  %-32s %5d" $name $slew $master $loads]
}
puts $stream ""
puts $stream [format "%-20s %6s %9s %9s" spine pins earliest latest]
foreach spine [lsort [lmap net [$block getNets] {
  expr {[regexp {^clk_line_spine_\d+$} [$net getName]] ? [$net getName] : [continue]}
}]] {
  set earliest 1e9
  set latest -1e9
  set count 0
  foreach name [clock_sinks [$block findNet $spine]] {
    set arrival [get_property [sta::find_pin $name] arrival_max_rise]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
    incr count
  }
  puts $stream [format "%-20s %6d %9.3f %9.3f" $spine $count $earliest $latest]
}
close $stream
