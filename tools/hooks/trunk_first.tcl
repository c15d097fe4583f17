# The router's own options: the trunk nets alone, then every other net
# With timing the router sets the spacing of clock nets by slack and narrows
# a clock wire beside any neighbour, so the trunk's call runs without timing.
# The trunk's lowest routing layer is the lowest trunk layer: short trunk
# nets between neighbouring cells otherwise run on met1 to met3 between their
# pins. Wire into a pin may still lie below it. The setting stays in the
# design, so the call for the other nets gives the flow's own range again.
# Metal nearer the die's edge than the router's edge spacing counts as a
# violation in both calls, but for a pin's own shape.
# A second pass routes the nets in ::trunk_first_nets ahead of the trunk
# nets that keep their wire.
set_edge_spacing -count
set options [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -no_timing \
  -bottom_routing_layer [lindex $trunk_layers 0] -top_routing_layer [lindex $trunk_layers end] \
  -output_drc $::env(REPORTS_DIR)/5_route_trunk_drc.rpt]
if {[llength $::trunk_first_nets]} {
  lappend options -first_nets $::trunk_first_nets
}
detailed_route {*}$options
set ::env(DETAILED_ROUTE_ARGS) [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1 -drc_report_iter_step 5 -no_timing]
