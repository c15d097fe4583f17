# Stop on an endpoint that no constraint times
if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
  utl::error FLW 914 "unconstrained endpoints or unclocked registers, listed above"
}

source $::env(FLOW_DIR)/save_stage.tcl
