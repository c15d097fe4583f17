# The router's own options: the trunk nets alone, then every other net
# With timing the router sets the spacing of clock nets by slack and narrows
# a clock wire beside any neighbour, so the trunk's call runs without timing.
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -no_timing \
  -output_drc $::env(REPORTS_DIR)/5_route_trunk_drc.rpt
set ::env(DETAILED_ROUTE_ARGS) [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1 -drc_report_iter_step 5 -no_timing]
