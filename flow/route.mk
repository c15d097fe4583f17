# fec_decoder on sky130hd, from the placed design to the GDS, in a build folder of its own

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

ROUTE_BUILD ?= $(PROJECT_DIR)/build/route
export WORK_HOME = $(ROUTE_BUILD)
export TRUNK_RULE = $(GRADE_DIR)/trunk_rule.tcl

# Clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
# The clock balance's corrections from the extraction (runs/trunk-closure.rst)
export BALANCE_CORRECTIONS = $(wildcard $(FLOW_DIR)/balance_corrections.txt)
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl

# Detailed route
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route.tcl
# Passes of the trunk's own route over the nets that it narrowed
export TRUNK_PASSES = 3
export TRUNK_REPORT_COMMAND
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route_end.tcl

# Finish
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/finish.tcl
