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
source $::env(TRUNK_ROUTE_HOOK)
stop_waiting $waiting

# Hold the trunk while the other nets route
set ::trunk_holds [hold_nets $trunks $trunk_layers]
set ::held_trunks $trunks
puts "detail_route: [llength $trunks] trunk nets routed alone and held by [llength $::trunk_holds] obstructions"
