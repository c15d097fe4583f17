# The router's own options for the touched nets of a metal-only ECO, sourced
# by flow/metal_eco_route.tcl. Antennas are left to that script's check,
# since the router's cure may add a diode cell; timing plays no part for a
# handful of short nets. Metal nearer the die's edge than the router's edge
# spacing counts as a violation, as in the flow's routes.
set_edge_spacing -count
detailed_route -bottom_routing_layer $::metal_eco_bottom -top_routing_layer $::metal_eco_top \
  -no_timing -bridge_antennas -verbose 1 -output_drc $::metal_eco_drc
