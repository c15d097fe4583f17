# fec_decoder on sky130hd, from the synthesized netlist to detailed placement

export FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
LAYOUT_BUILD ?= $(PROJECT_DIR)/build/flow
GRADE_DIR ?= $(PROJECT_DIR)/build/grade

export DESIGN_NAME = fec_decoder
export PLATFORM = sky130hd
export WORK_HOME = $(LAYOUT_BUILD)

# Netlist and constraints
SYNTH_NETLIST ?= $(PROJECT_DIR)/build/synth/fec_decoder.synth.v
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
FLOW_SDC ?= $(FLOW_DIR)/flow.sdc
export FLOW_SDC
export SDC_FILE = $(FLOW_SDC)

# SRAM views, the grade's run-time copies
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
export ADDITIONAL_LEFS = $(GRADE_DIR)/$(SRAM).lef
export ADDITIONAL_LIBS = $(GRADE_DIR)/$(SRAM)_TT_1p8V_25C.lib

# Corners
KIT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# Layer RC, correlated with sign-off's extraction, in every stage
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Layers
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# Every timed stage reads the full SDC again
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/read_constraints.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/read_constraints.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/read_constraints.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/read_constraints.tcl

# Floorplan
include $(LAYOUT_BUILD)/floorplan.mk
export FLOORPLAN_TCL = $(LAYOUT_BUILD)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/revision_ties.tcl
export POST_SYNTH_TCL = $(FLOW_DIR)/save_stage.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins_and_regions.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/post_tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_supplies.tcl

# Placement
# The cells fill only about an eighth of the room between the SRAMs. A target
# density of 0.55 keeps each unit packed beside its own macros instead of
# spread over the die.
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_IO_PLACEMENT_TCL = $(FLOW_DIR)/save_stage.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export COPIES_FILE = $(FLOW_DIR)/copies.json
export POST_RESIZE_TCL = $(FLOW_DIR)/save_stage.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/check_supplies.tcl
