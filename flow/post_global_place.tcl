source $::env(FLOW_DIR)/spare_chains.tcl
source $::env(FLOW_DIR)/check_endpoints.tcl
