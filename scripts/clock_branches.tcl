# Parasitics of a routed layout on the open extractor that sign-off runs, and
# the latest clk_line arrival of each branch of the clock trunk on them
# The extraction takes the kit's RC rules of one corner and the kit's via
# resistance, and writes BRANCH_SPEF. The branches are the tap buffers and
# the clock gates of clk_line, as the clock balance prices them; each line
# gives the latest arrival at a register or SRAM clock pin below it, with the
# constraints' derates, as the balance reads its estimate.
foreach lef $::env(BRANCH_LEFS) {
  read_lef $lef
}
read_liberty $::env(BRANCH_LIBERTY)
read_liberty $::env(BRANCH_SRAM_LIBERTY)
read_def $::env(BRANCH_DEF)
set tech [ord::get_db_tech]
dict for {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(BRANCH_RULES)
write_spef $::env(BRANCH_SPEF)
if {![info exists ::env(BRANCH_OUT)]} {
  exit
}
read_spef $::env(BRANCH_SPEF)
set ::clock_tree_built 1
read_sdc $::env(BRANCH_SDC)
source $::env(FLOW_DIR)/clock_nets.tcl

set stream [open $::env(BRANCH_OUT) w]
puts $stream "# branch latest_ns sinks, clk_line at [file tail $::env(BRANCH_LIBERTY)] on [file tail $::env(BRANCH_RULES)]"
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match clk_line_tap_*_buffer $name] && ![string match *dlclkp* [[$inst getMaster] getName]]} {
    continue
  }
  set input [clock_input $inst]
  if {$input eq "" || [$input getNet] eq "NULL"} {
    continue
  }
  set pin [sta::find_pin $name/[[$input getMTerm] getName]]
  if {"clk_line" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    continue
  }
  set sinks [branch_sinks $inst]
  if {[llength $sinks] == 0} {
    continue
  }
  set latest ""
  foreach sink $sinks {
    set arrival [get_property $sink arrival_max_rise]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  puts $stream [format "%s %.4f %d" $name $latest [llength $sinks]]
  incr count
}
close $stream
if {$count == 0} {
  utl::error FLW 960 "clock_branches: no clk_line branches found"
}
puts "clock_branches: $count branches"
