# Checks before the final DEF and netlist are written
source $::env(FLOW_DIR)/propagated_constraints.tcl

# Every cell on the supplies, fill included, before the DEF is written
global_connect
check_placement -verbose

set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} {
    incr fillers
  }
}
if {$fillers == 0} {
  utl::error FLW 930 "no filler cells in the routed design"
}
puts "finish: $fillers filler cells"

# Holes below the minimum enclosed area
# The router does not know the rule, and a trunk wire that doubles back round
# a via pad left a 0.12 um2 hole in met4 (m4.7). Each hole found in a DEF of
# the routed design is filled with a patch of the net whose wire surrounds it.
set block [ord::get_db_block]
set hole_def $::env(RESULTS_DIR)/6_holes.def
write_def $hole_def
set holes [exec {*}$::env(HOLE_FINDER) --def $hole_def \
  --layer met1:0.14 --layer met2:0.14 --layer met3:0.2 --layer met4:0.2 --layer met5:0.14 2>@1]
file delete $hole_def
if {![regexp {find_holes: \d+ holes} $holes]} {
  utl::error FLW 931 "the hole search gave no result: $holes"
}
set dbu [$block getDbUnitsPerMicron]
set filled 0
foreach line [split $holes \n] {
  if {![regexp {^HOLE (\S+) (\S+) (\S+) (\S+) (\S+) \S+ (.*)$} $line -> layer_name x0 y0 x1 y1 owners]} {
    continue
  }
  set owners [split [string trim $owners]]
  set net [expr {[llength $owners] == 1 ? [$block findNet [lindex $owners 0]] : "NULL"}]
  if {$net eq "NULL"} {
    utl::error FLW 932 "a $layer_name hole at ($x0 $y0) lies among the wires of: $owners"
  }
  set layer [[$block getTech] findLayer $layer_name]
  lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set patch [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $patch $layer $x0 $y0 $x1 $y1 NONE
  puts "finish: $layer_name hole at ([expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]) filled on [$net getName]"
  incr filled
}
puts "finish: $filled holes filled"
