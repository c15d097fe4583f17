source $::env(FLOW_DIR)/place_sram_drivers.tcl
source $::env(FLOW_DIR)/spares.tcl
source $::env(FLOW_DIR)/save_stage.tcl
