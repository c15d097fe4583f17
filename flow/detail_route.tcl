# Detailed routing: the trunk alone first, then every other net around it
source $::env(FLOW_DIR)/propagated_constraints.tcl
source $::env(FLOW_DIR)/clock_nets.tcl

# The grade's trunk settings, without creating the rule
set rule_file [open $::env(TRUNK_RULE)]
foreach line [split [read $rule_file] \n] {
  if {[string match "set *" $line]} {
    eval $line
  }
}
close $rule_file

set block [ord::get_db_block]
set trunks [trunk_nets]
set ::trunk_net_names [lmap net $trunks {$net getName}]
if {[llength $::trunk_net_names] == 0} {
  utl::error FLW 940 "no trunk nets to route"
}

# Trunk alone
# Every other signal net waits as a special net, which the router leaves
# alone, so the trunk gets the tracks and pin access it wants.
source $::env(FLOW_DIR)/trunk_hold.tcl
set waiting [wait_for $trunks]
set ::trunk_first_nets {}
source $::env(TRUNK_ROUTE_HOOK)

# Second look at the trunk alone
# Where the router cannot keep the trunk rule, it draws the wire at the
# minimum width. The trunk report reads the trunk alone, and each net that it
# faults loses its wire and is routed again ahead of the rest of the trunk,
# still before any signal net, up to TRUNK_PASSES times.
set record [open $::env(REPORTS_DIR)/5_route_trunk_passes.txt w]
for {set pass 1} {1} {incr pass} {
  set def $::env(RESULTS_DIR)/5_route_trunk_pass$pass.def
  set report $::env(REPORTS_DIR)/5_route_trunk_pass$pass.txt
  file delete $report
  write_def $def
  catch {exec {*}$::env(TRUNK_REPORT_COMMAND) --def $def --out $report}
  file delete $def
  if {![file exists $report]} {
    utl::error FLW 944 "the trunk report wrote nothing after pass $pass of the trunk's own route"
  }
  set faulted {}
  set faults 0
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+): [\d.]+ um on } $line -> name]} {
      incr faults
      if {$name ni $faulted} {
        lappend faulted $name
      }
    }
  }
  close $stream
  puts $record "pass $pass: $faults faults on [llength $faulted] nets $faulted"
  puts "detail_route: the trunk's own route, pass $pass: $faults faults on [llength $faulted] nets $faulted"
  if {$faults == 0 || $pass > $::env(TRUNK_PASSES)} {
    break
  }
  foreach name $faulted {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set ::trunk_first_nets $faulted
  source $::env(TRUNK_ROUTE_HOOK)
}
close $record
stop_waiting $waiting

# Hold the trunk while the other nets route
set ::trunk_holds [hold_nets $trunks $trunk_layers]
set ::held_trunks $trunks
puts "detail_route: [llength $trunks] trunk nets routed alone and held by [llength $::trunk_holds] obstructions"
