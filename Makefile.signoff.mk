# Clock tree, routing and GDS after placement, sign-off, and the hand-off views
# The router, the simulator and their settings come from tools/ (OPENROAD_EXE
# in tools/tools.mk, the rest in tools/hooks/signoff.mk).

include tools/hooks/signoff.mk

PYTHON ?= python3
LAYOUT_BUILD ?= $(CURDIR)/build/flow
GRADE_DIR ?= $(CURDIR)/build/grade
ROUTE_BUILD ?= $(CURDIR)/build/route
HANDOFF ?= $(CURDIR)/build/handoff
ROUTE_THREADS ?= 8

# A new base's routed design and its timing ECO are two variants of the
# flow, and its final stages run on the ECO's. The released layout (ROUTED),
# on which the hand-off views, the layout's own checks and sign-off run, is
# the metal-only ECO of release 1.2 (Makefile.metal_eco.mk).
PLACED = $(LAYOUT_BUILD)/results/sky130hd/fec_decoder/base
ROUTE_RESULTS = $(ROUTE_BUILD)/results/sky130hd/fec_decoder/base
NEW_BASE = $(ROUTE_BUILD)/results/sky130hd/fec_decoder/eco
ROUTED ?= $(NEW_BASE)
ROUTE_CHECKS = $(ROUTE_BUILD)/checks
KIT = $(PDK_ROOT)/sky130A/libs.ref
CELL_LIB = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__
SRAM_TIMING_LIB = $(GRADE_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
CORRELATED_RC_RULES = $(CURDIR)/build/rc/rules.openrcx.sky130A
TECH_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
            $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
            $(GRADE_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Corners with their extraction rules
CORNER_RC = ss_100C_1v60:max tt_025C_1v80:nom ff_n40C_1v95:min
CORNER_NAMES = $(foreach pair,$(CORNER_RC),$(firstword $(subst :, ,$(pair))))

ROUTE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(CURDIR)/flow/route.mk NUM_CORES=$(ROUTE_THREADS) \
             OPENROAD_EXE=$(OPENROAD_EXE) LAYOUT_BUILD=$(LAYOUT_BUILD) \
             ROUTE_BUILD=$(ROUTE_BUILD) GRADE_DIR=$(GRADE_DIR) \
             HOLE_FINDER="$(PYTHON_EXE) $(CURDIR)/scripts/find_holes.py --lef $(TECH_LEFS)" \
             TRUNK_REPORT_COMMAND="$(PYTHON) $(CURDIR)/scripts/trunk_report.py --lef $(TECH_LEFS)"
FINAL_FLOW = $(ROUTE_FLOW) FLOW_VARIANT=eco

CLOCK_SCRIPTS = flow/clock_trunk.tcl flow/clock_nets.tcl flow/post_cts.tcl
BALANCE_CORRECTIONS = $(wildcard flow/balance_corrections.txt)
ROUTE_SETTINGS = flow/route.mk flow/config.mk flow/layer_rc.tcl flow/flow.sdc constraints/func.sdc \
                 constraints/common.sdc $(GRADE_DIR)/derates.sdc $(GRADE_DIR)/trunk_rule.tcl \
                 flow/propagated_constraints.tcl $(OPENROAD_EXE)

define route_stage
$(PYTHON) flow/stage.py --name $(1) --stamps $(ROUTE_BUILD)/stamps \
  --inputs $(ROUTE_SETTINGS) $(2) --outputs $(ROUTE_RESULTS)/$(1).odb -- $(ROUTE_FLOW) $(3)
endef

.PHONY: route eco base-gds handoff signoff route-checks

# Clock tree and routing
# Make enters these recipes whenever a setting is newer; each stage then runs
# only if the content of its inputs has changed.
route: $(ROUTE_RESULTS)/5_2_route.odb

# PLACE_TARGET= takes the placed design as it stands, without running placement.
PLACE_TARGET ?= layout-place
$(PLACED)/3_place.odb $(PLACED)/3_place.sdc &: $(PLACE_TARGET)
	test -f $(PLACED)/3_place.odb

$(ROUTE_RESULTS)/3_place.odb: $(PLACED)/3_place.odb $(PLACED)/3_place.sdc
	mkdir -p $(ROUTE_RESULTS)
	cp $(PLACED)/3_place.sdc $(ROUTE_RESULTS)/3_place.sdc
	cp $< $@

$(ROUTE_RESULTS)/5_2_route.odb: $(ROUTE_RESULTS)/3_place.odb $(ROUTE_SETTINGS) $(CLOCK_SCRIPTS) \
                                flow/global_route.tcl flow/clock_balance.tcl flow/post_global_route.tcl $(BALANCE_CORRECTIONS) \
                                $(TRUNK_LAYER_HOOK) flow/detail_route.tcl flow/trunk_hold.tcl $(TRUNK_ROUTE_HOOK) \
                                scripts/trunk_report.py flow/detail_route_end.tcl $(TRUNK_CHECK_HOOK)
	$(call route_stage,4_1_cts,$(ROUTE_RESULTS)/3_place.odb $(CLOCK_SCRIPTS),do-4_1_cts do-4_cts)
	$(call route_stage,5_1_grt,$(ROUTE_RESULTS)/4_1_cts.odb flow/global_route.tcl \
	  flow/clock_balance.tcl flow/post_global_route.tcl $(TRUNK_LAYER_HOOK) $(BALANCE_CORRECTIONS),do-5_1_grt)
	$(call route_stage,5_2_route,$(ROUTE_RESULTS)/5_1_grt.odb flow/detail_route.tcl flow/trunk_hold.tcl $(TRUNK_ROUTE_HOOK) \
	  scripts/trunk_report.py flow/detail_route_end.tcl $(TRUNK_CHECK_HOOK),do-5_2_route)

# ECO on the routed design
# One session a mode, each writing its own database: hold and setup repair
# on extracted wires, and trunk nets that the trunk report faults routed
# again. The record of each round is in $(NEW_BASE)/eco.
ECO_SETTINGS = flow/eco.tcl flow/trunk_hold.tcl flow/layer_rc.tcl $(foreach rc,min nom max,$(CORRELATED_RC_RULES).$(rc).calibre) flow/clock_nets.tcl scripts/trunk_report.py $(TRUNK_LAYER_HOOK) $(ECO_ROUTE_HOOK) \
               $(GRADE_DIR)/trunk_rule.tcl $(SRAM_TIMING_LIB) constraints/common.sdc $(GRADE_DIR)/derates.sdc
ECO_HOLD_MARGIN ?= 0.05
ECO_SETUP_MARGIN ?= 0.15
ECO_SLEW_MARGIN ?= 5
ECO_ROUNDS ?= 5
ECO_REACH ?= 0
export ECO_HOLD_MARGIN ECO_SETUP_MARGIN ECO_SLEW_MARGIN ECO_ROUNDS ECO_REACH
ECO_SESSION = ECO_DIR=$(NEW_BASE)/eco ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
              ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
              ECO_ROUNDS=$(ECO_ROUNDS) ECO_REACH=$(ECO_REACH) ECO_CELL_LIB=$(CELL_LIB) \
              ECO_SRAM_LIBERTY=$(SRAM_TIMING_LIB) ECO_RC_RULES=$(CORRELATED_RC_RULES) \
              ECO_TRUNK_REPORT="$(PYTHON) $(CURDIR)/scripts/trunk_report.py --lef $(TECH_LEFS)" \
              FLOW_DIR=$(CURDIR)/flow TRUNK_RULE=$(GRADE_DIR)/trunk_rule.tcl \
              TRUNK_LAYER_HOOK=$(TRUNK_LAYER_HOOK) ECO_ROUTE_HOOK=$(ECO_ROUTE_HOOK)

define eco_stage
$(PYTHON) flow/stage.py --name eco_$(1) --stamps $(ROUTE_BUILD)/stamps \
  --inputs $(ECO_SETTINGS) constraints/$(1).sdc $(2) --outputs $(3) \
  --variables ECO_HOLD_MARGIN ECO_SETUP_MARGIN ECO_SLEW_MARGIN ECO_ROUNDS ECO_REACH -- \
  env $(ECO_SESSION) ECO_MODE=$(1) ECO_SDC=$(CURDIR)/constraints/$(1).sdc ECO_DB_IN=$(2) ECO_DB_OUT=$(3) \
  $(OPENROAD_EXE) -threads $(ROUTE_THREADS) -log $(NEW_BASE)/eco/$(1).log -exit flow/eco.tcl
endef

eco: $(NEW_BASE)/5_2_route.odb

$(NEW_BASE)/5_2_route.odb: $(ROUTE_RESULTS)/5_2_route.odb $(ECO_SETTINGS) constraints/func.sdc constraints/shift.sdc
	mkdir -p $(NEW_BASE)/eco
	$(call eco_stage,func,$(ROUTE_RESULTS)/5_2_route.odb,$(NEW_BASE)/5_2_eco_func.odb)
	$(call eco_stage,shift,$(NEW_BASE)/5_2_eco_func.odb,$(NEW_BASE)/5_2_route.odb)
	cp $(ROUTE_RESULTS)/5_1_grt.sdc $(NEW_BASE)/5_1_grt.sdc
	cat $(NEW_BASE)/eco/slack_func.txt $(NEW_BASE)/eco/slack_shift.txt

# Fill, DEF, final netlist and GDS
# The merged GDS has the block's pins on datatype 16 only; gds_pins.py copies
# them to the drawing layers, where the DRC deck and the chip's router look.
base-gds: $(NEW_BASE)/6_final.gds

$(NEW_BASE)/6_final.def $(NEW_BASE)/6_final.v &: $(NEW_BASE)/5_2_route.odb flow/finish.tcl scripts/find_holes.py
	$(PYTHON) flow/stage.py --name 6_final --stamps $(ROUTE_BUILD)/stamps \
	  --inputs $(ROUTE_SETTINGS) $(NEW_BASE)/5_2_route.odb flow/finish.tcl scripts/find_holes.py --outputs $(NEW_BASE)/6_final.odb -- \
	  $(FINAL_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	test -f $(NEW_BASE)/6_final.def

$(NEW_BASE)/6_final.gds: $(NEW_BASE)/6_final.def flow/gds_pins.py
	$(FINAL_FLOW) do-klayout_tech do-klayout do-klayout_wrap do-gds-merged
	$(PYTHON_EXE) flow/gds_pins.py --in $(NEW_BASE)/6_1_merged.gds --out $@

# Parasitics on the open extractor that sign-off runs
# The router's own extraction read the 1.2 layout's clock 0.09 to 0.32 ns
# later than sign-off's, branch by branch (runs/trunk-closure.rst). The hand-off
# parasitics, and so the timing views and the clock report, come from the
# open extractor with the kit's rules of each corner, as sign-off's do.
EXTRACT_EXE ?= openroad
RCX_DIR = $(ROUTED)/rcx
RCX_SESSION = BRANCH_LEFS='$(TECH_LEFS)' BRANCH_SRAM_LIBERTY=$(SRAM_TIMING_LIB) FLOW_DIR=flow \
              BRANCH_SDC=constraints/func.sdc
define rcx_corner
$(RCX_DIR)/fec_decoder_$(1).spef: $(ROUTED)/6_final.def scripts/clock_branches.tcl
	mkdir -p $(RCX_DIR)
	$(RCX_SESSION) BRANCH_DEF=$$< BRANCH_LIBERTY=$(CELL_LIB)$(1).lib BRANCH_RULES=$(RC_RULES).$(2).calibre \
	  BRANCH_SPEF=$$@.part $(EXTRACT_EXE) -no_splash -no_init -threads 1 -exit scripts/clock_branches.tcl \
	  > $(RCX_DIR)/$(1).log 2>&1 || (tail -20 $(RCX_DIR)/$(1).log; false)
	mv $$@.part $$@
endef
$(foreach pair,$(CORNER_RC),$(eval $(call rcx_corner,$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair))))))

# Corrections of the clock balance from the final layout at ss: its branch
# arrivals on the open extractor less the balance's estimates. Run by hand
# after a layout; copied to flow/balance_corrections.txt, they are an input
# of the next.
BALANCE_RECORD = $(ROUTE_BUILD)/reports/sky130hd/fec_decoder/base/clock_balance.txt
.PHONY: balance-corrections
balance-corrections: $(ROUTED)/6_final.def $(BALANCE_RECORD)
	mkdir -p $(RCX_DIR)
	$(RCX_SESSION) BRANCH_DEF=$< BRANCH_LIBERTY=$(CELL_LIB)ss_100C_1v60.lib BRANCH_RULES=$(RC_RULES).max.calibre \
	  BRANCH_SPEF=$(RCX_DIR)/branches_ss.spef BRANCH_OUT=$(RCX_DIR)/branches_ss.txt \
	  $(EXTRACT_EXE) -no_splash -no_init -threads 1 -exit scripts/clock_branches.tcl > $(RCX_DIR)/branches.log 2>&1 \
	  || (tail -20 $(RCX_DIR)/branches.log; false)
	$(PYTHON) scripts/balance_corrections.py --balance $(BALANCE_RECORD) --arrivals $(RCX_DIR)/branches_ss.txt \
	  --source "balance record and extracted arrivals of the layout with 6_final.def $$(sha256sum $< | cut -c1-12)" \
	  --out $(RCX_DIR)/balance_corrections.txt

# Hand-off views: one session for the abstract and the constraints of each
# mode, one a corner for parasitics and timing
MODES = func shift
VIEW_INPUTS = $(ROUTED)/6_final.def flow/views.tcl $(foreach mode,$(MODES),constraints/$(mode).sdc) \
              constraints/common.sdc $(GRADE_DIR)/derates.sdc
HANDOFF_VIEWS = $(HANDOFF)/fec_decoder.gds $(HANDOFF)/fec_decoder.v $(HANDOFF)/fec_decoder.lef \
                $(foreach mode,$(MODES),$(HANDOFF)/fec_decoder_$(mode).sdc) \
                $(foreach corner,$(CORNER_NAMES),$(HANDOFF)/fec_decoder_$(corner).lib $(HANDOFF)/fec_decoder_$(corner).spef)

handoff: $(HANDOFF_VIEWS)

$(HANDOFF)/fec_decoder.gds: $(ROUTED)/6_final.gds
	mkdir -p $(HANDOFF)
	cp $< $@

VIEW_SESSION = VIEW_DIR=$(HANDOFF) VIEW_DB=$(ROUTED)/6_final.odb VIEW_CONSTRAINTS=constraints \
               VIEW_MODES="$(MODES)" VIEW_SRAM_LIBERTY=$(SRAM_TIMING_LIB) \
               $(OPENROAD_EXE) -threads $(ROUTE_THREADS) -exit flow/views.tcl

$(HANDOFF)/fec_decoder.v $(HANDOFF)/fec_decoder.lef $(foreach mode,$(MODES),$(HANDOFF)/fec_decoder_$(mode).sdc) &: $(VIEW_INPUTS)
	VIEW_LIBERTY=$(CELL_LIB)ss_100C_1v60.lib $(VIEW_SESSION)

define corner_view
$(HANDOFF)/fec_decoder_$(1).lib $(HANDOFF)/fec_decoder_$(1).spef &: $(VIEW_INPUTS) $(RCX_DIR)/fec_decoder_$(1).spef
	VIEW_CORNER=$(1) VIEW_LIBERTY=$(CELL_LIB)$(1).lib VIEW_SPEF=$(RCX_DIR)/fec_decoder_$(1).spef $$(VIEW_SESSION)
endef
$(foreach pair,$(CORNER_RC),$(eval $(call corner_view,$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair))))))

# Read-back of the views, each in a fresh session of the open timer
READBACK_EXE ?= openroad
READBACK_TIMER ?= sta
.PHONY: handoff-check
handoff-check: $(filter-out %.gds,$(HANDOFF_VIEWS))
	$(PYTHON) scripts/read_views.py --views $(HANDOFF) --out $(HANDOFF)/readback \
	  --exe $(READBACK_EXE) --timer $(READBACK_TIMER) \
	  --modes $(MODES) --corners $(CORNER_NAMES) --cell-liberty $(CELL_LIB) --sram-liberty $(SRAM_TIMING_LIB) \
	  --tech-lef $(firstword $(TECH_LEFS)) --derates $(GRADE_DIR)/derates.sdc --threads $(THREADS)

# Which arcs of the hand-off views carry the grade's derates: each corner's view
# written again without them and compared table by table (integration notes,
# "Timing views and derates"). Not part of make signoff.
DERATE_COMPARE = $(HANDOFF)/derates
.PHONY: derate-compare
derate-compare: $(foreach corner,$(CORNER_NAMES),$(DERATE_COMPARE)/$(corner).txt)

define derate_compare
$(DERATE_COMPARE)/$(1).txt: $(HANDOFF)/fec_decoder_$(1).lib flow/view_without_derates.tcl scripts/compare_views.py
	VIEW_DIR=$(DERATE_COMPARE) VIEW_CORNER=$(1) VIEW_DB=$(ROUTED)/6_final.odb VIEW_CONSTRAINTS=constraints \
	  VIEW_LIBERTY=$(CELL_LIB)$(1).lib VIEW_SRAM_LIBERTY=$(SRAM_TIMING_LIB) VIEW_SPEF=$(HANDOFF)/fec_decoder_$(1).spef \
	  $(OPENROAD_EXE) -threads $(ROUTE_THREADS) -exit flow/view_without_derates.tcl
	$(PYTHON) scripts/compare_views.py --with $$< --without $(DERATE_COMPARE)/fec_decoder_$(1)_underated.lib --out $$@
endef
$(foreach corner,$(CORNER_NAMES),$(eval $(call derate_compare,$(corner))))

# Own checks of the layout
route-checks: $(ROUTE_CHECKS)/trunks.txt $(ROUTE_CHECKS)/clocks.txt $(ROUTE_CHECKS)/scan_shift.txt \
              $(ROUTE_CHECKS)/four_state.txt $(ROUTE_CHECKS)/copies.txt $(ROUTE_CHECKS)/floorplan.txt \
              $(ROUTE_CHECKS)/upset_gates.txt $(ROUTE_CHECKS)/reset_paths.txt

# No flip-flop that the APB reset clears reaches the line domain but through a
# synchronizer, in the final netlist
$(ROUTE_CHECKS)/reset_paths.txt: $(ROUTED)/6_final.v scripts/check_reset_paths.py
	mkdir -p $(@D)
	$(RESET_PATHS) --netlist $< --out $@.part || { tail -20 $@.part; exit 1; }
	mv $@.part $@
	tail -1 $@

# The copies' distance on the final layout
$(ROUTE_CHECKS)/copies.txt: $(ROUTED)/6_final.def scripts/check_copies.py flow/copies.json
	mkdir -p $(@D)
	$(PYTHON) scripts/check_copies.py --def $< --lef $(word 2,$(TECH_LEFS)) --copies flow/copies.json \
	  --spacing 20 > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@
	tail -1 $@

# The upset testbench on the final netlist (every copy of every hardened bit
# flipped), and its negative checks on two faulty copies of that netlist
$(ROUTE_CHECKS)/upset_gates.txt: $(ROUTED)/6_final.v tests/upset/run_upsets.py tests/upset/negative_netlists.py $(RELEASE14_BUILD)/registers_all.tsv
	mkdir -p $(@D)
	$(MAKE) --no-print-directory upset-bench-gates NETLIST=$< UPSET_REGISTER_MAP=$(RELEASE14_BUILD)/registers_all.tsv > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	$(MAKE) --no-print-directory upset-bench-negative NETLIST=$< UPSET_REGISTER_MAP=$(RELEASE14_BUILD)/registers_all.tsv >> $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	mv $@.part $@
	grep -e "^upsets:" -e "^upset-bench-negative:" $@

# Spares and revision ties on the final layout, utilization before fill
# REVISION, the revision byte in hex, is set with the ties' netlist check.
# The floorplan is the base's, and the spares that the ECO put to use are
# checked as wired, not as tied.
$(ROUTE_CHECKS)/floorplan.txt: $(ROUTED)/6_final.def scripts/check_floorplan.py $(RELEASE14_BUILD)/used_all.txt $(PENDING)
	mkdir -p $(@D)
	$(PYTHON) scripts/check_floorplan.py --floorplan $(CURDIR)/$(BASE_TREE)/build/flow/floorplan.json --config flow/config.mk \
	  --lef $(LAYOUT_LEFS) --final --def $< --revision 0x$(REVISION) --used $(RELEASE14_BUILD)/used_all.txt \
	  --pending $(PENDING) > $@.part || (cat $@.part; false)
	mv $@.part $@
	cat $@

$(ROUTE_CHECKS)/trunks.txt: $(ROUTED)/6_final.def scripts/trunk_report.py
	mkdir -p $(@D)
	$(PYTHON) scripts/trunk_report.py --def $< --lef $(TECH_LEFS) --out $@.part
	mv $@.part $@

$(ROUTE_CHECKS)/clocks.txt: $(HANDOFF)/fec_decoder.v scripts/clock_report.py \
                            $(foreach corner,$(CORNER_NAMES),$(HANDOFF)/fec_decoder_$(corner).spef)
	mkdir -p $(@D)
	$(PYTHON) scripts/clock_report.py --netlist $< --sdc constraints/func.sdc --sram-liberty $(SRAM_TIMING_LIB) \
	  $(foreach corner,$(CORNER_NAMES),--corner $(corner) $(CELL_LIB)$(corner).lib $(HANDOFF)/fec_decoder_$(corner).spef) \
	  --out $@.part
	mv $@.part $@

$(ROUTE_CHECKS)/scan_shift.txt: $(HANDOFF)/fec_decoder.v scripts/scan_shift_sim.py
	mkdir -p $(@D)
	$(PYTHON) scripts/scan_shift_sim.py --netlist $< --work $(ROUTE_CHECKS)/scan_shift \
	  --simulator '$(GATE_SIMULATOR)' --out $@.part
	mv $@.part $@

$(ROUTE_CHECKS)/four_state.txt: $(HANDOFF)/fec_decoder.v scripts/four_state_sim.py
	mkdir -p $(@D)
	$(PYTHON) scripts/four_state_sim.py --netlist $< --work $(ROUTE_CHECKS)/four_state \
	  --simulator '$(GATE_SIMULATOR)' --out $@.part
	mv $@.part $@

# Sign-off: the whole command on the routed block, then the layout's own checks
# and the read-back of the views. A failure of either part fails the target,
# after both have run. SIGNOFF_FLAGS=--record writes the run's figures to
# runs/signoff.csv.
SIGNOFF_THREADS ?= 12
# With no row of sign-off's own checks on the pending list (a key with a
# colon) the verdicts come from the release bars. Rows of the project's own
# checks are judged by those checks.
SIGNOFF_FLAGS ?= $(if $(strip $(shell grep '^[^#[:space:]]*:' $(PENDING) 2>/dev/null)),,--release)
signoff: release-gds handoff synth
	status=0; \
	signoff run signoff/fec_decoder.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k revision-ties reset-paths reset-paths-negative route-checks handoff-check metal-eco-checks upset-bench || status=1; \
	exit $$status

# Clock trunk slew and spine arrivals at ss on sign-off's own extraction, read
# from the folder that make signoff leaves. A report for the run records, not
# a check: sign-off times the clock's slew limit itself.
.PHONY: trunk-slews
trunk-slews:
	mkdir -p build/trunk_slews
	TRUNK_RUN=build/signoff/fec_decoder TRUNK_REPORT=build/trunk_slews/fec_decoder.txt TRUNK_SDC=constraints/func.sdc \
	  CELL_LIB=$(CELL_LIB) SRAM_LIBERTY=$(SRAM_TIMING_LIB) LEF_FILES='$(TECH_LEFS)' FLOW_DIR=flow \
	  $(OPENROAD_EXE) -no_init -exit -threads $(THREADS) flow/trunk_slews.tcl
	head -14 build/trunk_slews/fec_decoder.txt
