# The router's own options for an ECO round: the trunk nets in
# ::eco_first_nets go first among the touched nets, and the call runs without
# timing so that the trunk rule's spacing holds, as in the first detailed
# route. Metal nearer the die's edge than the router's edge spacing counts as
# a violation.
set_edge_spacing -count
set options [list -droute_end_iter 64 -verbose 1 -no_timing -bottom_routing_layer met1 -top_routing_layer met5]
if {[llength $::eco_first_nets]} {
  lappend options -first_nets $::eco_first_nets
}
detailed_route {*}$options
