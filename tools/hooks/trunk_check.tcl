# The router's count of violations with the trunk back among the plain nets
# The call returns nothing, so the count is read from its report, which
# holds one "violation type" line for each and is empty when none is left.
# While the trunk is held, the router counts each obstruction over a trunk
# shape as a short against that shape, so only this count is meaningful.
set check_report $::env(REPORTS_DIR)/5_route_check_drc.rpt
file delete -force $check_report
detailed_route -check_only -output_drc $check_report
if {![file exists $check_report]} {
  utl::error FLW 943 "the router wrote no check report at $check_report"
}
set report_file [open $check_report]
set violations [regexp -all -line {^violation type:} [read $report_file]]
close $report_file
puts "detail_route: $violations violations with the trunk held and released"
