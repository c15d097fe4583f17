# One reading of a routed layout's parasitics at ss: trunk net slews and the worst setup paths
# CORR_READING is signoff (sign-off's SPEF), extraction (the flow's own),
# estimate (the flow's estimate from a global route) or placement (its
# estimate from the placement). The sign-off reading chooses the paths,
# which the others time again by name. Each reading has a session of its
# own, since parasitics read from a SPEF would stay on the nets that a later
# estimate leaves alone.

set out $::env(CORR_DIR)
set reading $::env(CORR_READING)

# Libraries, layout and constraints
read_liberty $::env(CELL_LIB)ss_100C_1v60.lib
read_liberty $::env(SRAM_LIBERTY)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(CORR_DEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_CORNER) ss_100C_1v60
read_sdc $::env(CORR_SDC)
source $::env(FLOW_DIR)/clock_nets.tcl
set block [ord::get_db_block]
set trunks [trunk_nets]

# Parasitics
switch $reading {
  signoff {
    read_spef $::env(CORR_SIGNOFF_SPEF)
  }
  extraction {
    source $::env(CORR_LAYER_RC)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(CORR_RC_RULES)
    write_spef $out/extraction.spef
    read_spef $out/extraction.spef
    file delete $out/extraction.spef
  }
  estimate {
    # The global router leaves routed nets alone, so the wires go first. The
    # trunk nets keep to their layers as in the flow's global route stage.
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set_routing_layers -signal met1-met5 -clock met4-met5
    set ::trunk_layers {met4 met5}
    set ::trunk_net_names [lmap net $trunks {$net getName}]
    set ::env(GLOBAL_ROUTE_ARGS) "-allow_congestion"
    if {[info exists ::env(TRUNK_LAYER_HOOK)]} {
      source $::env(TRUNK_LAYER_HOOK)
    }
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
    source $::env(CORR_LAYER_RC)
    estimate_parasitics -global_routing
  }
  placement {
    source $::env(CORR_LAYER_RC)
    estimate_parasitics -placement
  }
  default {
    error "unknown reading $reading"
  }
}

# Worst slew at the loads of every trunk net
set stream [open $out/${reading}_slews.tsv w]
foreach net $trunks {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  puts $stream [format "%s\t%.4f" [$net getName] $worst]
}
close $stream

# Setup paths: startpoint, endpoint, slack, and the arrivals at both ends
proc path_row {path_end} {
  set points [get_property $path_end points]
  return [format "%s\t%s\t%.4f\t%.4f\t%.4f" [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] \
    [get_property [lindex $points 0] arrival] [get_property [lindex $points end] arrival]]
}

set stream [open $out/${reading}_paths.tsv w]
if {$reading eq "signoff"} {
  # The worst paths of every group, one for each endpoint
  set worst {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $::env(CORR_PATHS) -endpoint_path_count 1] {
    lappend worst [list [get_property $path_end slack] $path_end]
  }
  foreach pair [lrange [lsort -real -index 0 $worst] 0 [expr {$::env(CORR_PATHS) - 1}]] {
    puts $stream [path_row [lindex $pair 1]]
  }
} else {
  set reference [open $out/signoff_paths.tsv]
  foreach line [split [string trimright [read $reference] \n] \n] {
    lassign [split $line \t] start end
    set path_end [lindex [find_timing_paths -from [sta::find_pin $start] -to [sta::find_pin $end] -path_delay max] 0]
    if {$path_end eq ""} {
      puts $stream "$start\t$end\tnone"
    } else {
      puts $stream [path_row $path_end]
    }
  }
  close $reference
}
close $stream
