# The router's count of violations with the trunk back among the plain nets
set violations [detailed_route -check_only -output_drc $::env(REPORTS_DIR)/5_route_check_drc.rpt]
puts "detail_route: $violations violations with the trunk held and released"
