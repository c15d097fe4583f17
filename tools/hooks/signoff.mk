# Tool settings for the layout's later stages and its own checks

# The router's own per-net layer range for the clock trunks, sourced by
# flow/global_route.tcl
export TRUNK_LAYER_HOOK = $(CURDIR)/tools/hooks/trunk_layers.tcl

# The router's own options that route the clock trunks first, sourced by
# flow/detail_route.tcl
export TRUNK_ROUTE_HOOK = $(CURDIR)/tools/hooks/trunk_first.tcl

# The router's count of violations once the held trunk is released, sourced
# by flow/detail_route_end.tcl
export TRUNK_CHECK_HOOK = $(CURDIR)/tools/hooks/trunk_check.tcl

# Gate-level simulation in four states: {filelist} and {top} are filled in by
# scripts/scan_shift_sim.py and scripts/four_state_sim.py, which run it in
# their work folder. Only exit 0 with the bench's PASS line passes.
GATE_SIMULATOR = poppy sim -nospecify --timescale 1ns/1ps -f {filelist} --top {top}

# The router's own options for the ECO's detailed routing, sourced by
# flow/eco.tcl
export ECO_ROUTE_HOOK = $(CURDIR)/tools/hooks/eco_route.tcl

# The router's own options for the touched nets of a metal-only ECO, sourced
# by flow/metal_eco_route.tcl
export METAL_ECO_ROUTE_HOOK = $(CURDIR)/tools/hooks/metal_eco_route.tcl
