# Release 1.1: upset recovery as an ECO on the routed 1.0 design.
# The 1.0 RTL and scripts stay as they are; eco/upset.patch is applied to a
# copy of the RTL, its testbench and design.json in build/upset/src.

UPSET_BUILD ?= $(CURDIR)/build/upset
UPSET_SRC = build/upset/src
UPSET_CONFIG = signoff/fec_decoder_upset.toml

.PHONY: upset-rtl upset-sim-bench upset-synth

upset-rtl: $(UPSET_SRC)/design.json

$(UPSET_SRC)/design.json: eco/upset.patch design.json $(RTL_FILES) tb/fec_decoder_tb.sv
	rm -rf $(UPSET_SRC)
	mkdir -p $(UPSET_SRC)
	cp -r rtl tb design.json $(UPSET_SRC)/
	patch -s -d $(UPSET_SRC) -p1 --no-backup-if-mismatch < eco/upset.patch
	sed -i -e 's|"rtl/|"$(UPSET_SRC)/rtl/|g' -e 's|"tb/|"$(UPSET_SRC)/tb/|g' $(UPSET_SRC)/design.json

UPSET_RTL_FILES = $(shell test -f $(UPSET_SRC)/design.json && python3 -c 'import json; print(*json.load(open("$(UPSET_SRC)/design.json"))["files"])')

# Sign-off's lock, design, bench, coverage and mutant checks on the patched copy
upset-sim-bench: upset-rtl
	signoff run $(UPSET_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/upset_bench

# Synthesis of the patched copy: the netlist that the ECO takes its new logic from
upset-synth: $(UPSET_BUILD)/synth/fec_decoder.synth.v

$(UPSET_BUILD)/synth/fec_decoder.synth.v: $(UPSET_SRC)/design.json build/grade/derates.sdc tools/synth.tcl \
                                         constraints/func.sdc constraints/common.sdc
	$(SYNTHESIZE) fec_decoder $(UPSET_BUILD)/synth $(THREADS) $(UPSET_RTL_FILES)

# The ECO on the routed database
# Its start is the 1.0 ECO stage's routed database, before fill. One session
# writes the patch into it (new cells placed, clocked, stitched and routed),
# then the 1.0 repair script runs on it once for each mode, and the flow's
# fill and final stages run on the result as a variant of their own.
UPSET_LAYOUT = $(ROUTE_BUILD)/results/sky130hd/fec_decoder/upset
UPSET_WORK = $(UPSET_BUILD)/work
UPSET_HANDOFF = $(UPSET_BUILD)/handoff
UPSET_CHECKS = $(UPSET_BUILD)/checks
UPSET_COPY_SPACING ?= 20
UPSET_TRUNK_SLEW ?= 0.40
# Trunk nets over that slew whose driver is the largest of its kind stay as
# they are, but for the settings below. The spine of channel 0 gets two
# clkinv_16 in a row, at 0.30 and 0.64 of the way toward its loads, routed
# before the patch's nets (runs/upset-eco.rst). Other ways tried on it are
# off: moving its driver part of the way toward its loads
# (UPSET_TRUNK_MOVES = clk_line_spine_0:0.55 or :0.35), a clkbuf_16 repeater
# (UPSET_TRUNK_REPEATERS = clk_line_spine_0:0.55 clk_line_spine_4:0.55) and
# two clkinv_16 at 0.43 and 0.86 routed with the patch's nets.
UPSET_TRUNK_MOVES ?=
UPSET_TRUNK_REPEATERS ?= clk_line_spine_0:0.30,0.64:sky130_fd_sc_hd__clkinv_16
# Exported, so that the stage's record sees their values
export UPSET_COPY_SPACING UPSET_TRUNK_SLEW UPSET_TRUNK_MOVES UPSET_TRUNK_REPEATERS
# The repairs of the ECO keep a wider slew margin than those of 1.0: the
# nets that they route again are held to met1 to met3, and sign-off's
# extraction, which counts the via resistance of the kit, reads their
# slew up to about 0.05 ns higher than the repair's own.
UPSET_SLEW_MARGIN ?= 15
export UPSET_SLEW_MARGIN
UPSET_FLOW = $(ROUTE_FLOW) FLOW_VARIANT=upset
LIBERTY_TT = $(CELL_LIB)tt_025C_1v80.lib

.PHONY: upset-eco upset-gds upset-handoff upset-checks upset-signoff upset-settings

$(UPSET_WORK)/start.v: $(ROUTED)/5_2_route.odb flow/upset_start.tcl
	mkdir -p $(@D)
	UPSET_DB_IN=$< UPSET_NETLIST=$@ $(OPENROAD_EXE) -no_init -exit flow/upset_start.tcl

$(UPSET_WORK)/patch.tcl: $(UPSET_WORK)/start.v $(UPSET_BUILD)/synth/fec_decoder.synth.v \
                         eco/upset_points.json scripts/eco_patch.py
	$(PYTHON) scripts/eco_patch.py --new $(UPSET_BUILD)/synth/fec_decoder.synth.v \
	  --database $(UPSET_WORK)/start.v --points eco/upset_points.json \
	  --lef $(word 2,$(TECH_LEFS)) $(word 3,$(TECH_LEFS)) --liberty $(LIBERTY_TT) \
	  --tcl $@ --report $(UPSET_WORK)/patch.txt

UPSET_EDIT_SESSION = UPSET_DIR=$(UPSET_WORK) UPSET_COPY_SPACING=$(UPSET_COPY_SPACING) UPSET_TRUNK_SLEW=$(UPSET_TRUNK_SLEW) \
  UPSET_TRUNK_MOVES='$(UPSET_TRUNK_MOVES)' UPSET_TRUNK_REPEATERS='$(UPSET_TRUNK_REPEATERS)' \
  ECO_CELL_LIB=$(CELL_LIB) ECO_SRAM_LIBERTY=$(SRAM_TIMING_LIB) ECO_RC_RULES=$(RC_RULES) \
  UPSET_DB_IN=$(ROUTED)/5_2_route.odb UPSET_PATCH=$(UPSET_WORK)/patch.tcl UPSET_SDC=$(CURDIR)/constraints/func.sdc \
  UPSET_DB_OUT=$(UPSET_WORK)/upset_edit.odb FLOW_DIR=$(CURDIR)/flow TRUNK_RULE=$(GRADE_DIR)/trunk_rule.tcl \
  TRUNK_LAYER_HOOK=$(UPSET_LAYER_HOOK) ECO_ROUTE_HOOK=$(ECO_ROUTE_HOOK)

# make calls the stage every time, so that a changed setting (in this file or
# on the command line) reaches its record, which redoes the session only if
# an input's content or a setting has changed.
$(UPSET_WORK)/upset_edit.odb: $(UPSET_WORK)/patch.tcl flow/upset_eco.tcl flow/clock_nets.tcl $(ECO_SETTINGS) $(UPSET_LAYER_HOOK) \
                              upset-settings
	$(PYTHON) flow/stage.py --name upset_edit --stamps $(UPSET_BUILD)/stamps \
	  --inputs $(filter-out upset-settings,$^) $(ROUTED)/5_2_route.odb --variables UPSET_COPY_SPACING UPSET_TRUNK_SLEW UPSET_TRUNK_MOVES UPSET_TRUNK_REPEATERS --outputs $@ -- \
	  env $(UPSET_EDIT_SESSION) $(OPENROAD_EXE) -threads $(ROUTE_THREADS) -log $(UPSET_WORK)/edit.log -exit flow/upset_eco.tcl

# The 1.0 repair script, once for each mode, on the patched database
define upset_repair
$(PYTHON) flow/stage.py --name upset_repair_$(1) --stamps $(UPSET_BUILD)/stamps \
  --inputs $(ECO_SETTINGS) $(UPSET_LAYER_HOOK) constraints/$(1).sdc $(2) --outputs $(3) \
  --variables ECO_HOLD_MARGIN ECO_SETUP_MARGIN ECO_SLEW_MARGIN UPSET_SLEW_MARGIN ECO_ROUNDS ECO_REACH -- \
  env $(subst $(TRUNK_LAYER_HOOK),$(UPSET_LAYER_HOOK),$(subst $(ROUTED)/eco,$(UPSET_LAYOUT)/eco,$(ECO_SESSION))) ECO_MODE=$(1) ECO_SDC=$(CURDIR)/constraints/$(1).sdc \
  ECO_SLEW_MARGIN=$(UPSET_SLEW_MARGIN) \
  ECO_DB_IN=$(2) ECO_DB_OUT=$(3) \
  $(OPENROAD_EXE) -threads $(ROUTE_THREADS) -log $(UPSET_LAYOUT)/eco/$(1).log -exit flow/eco.tcl
endef

upset-eco: $(UPSET_LAYOUT)/5_2_route.odb

$(UPSET_LAYOUT)/5_2_route.odb: $(UPSET_WORK)/upset_edit.odb $(ECO_SETTINGS) constraints/func.sdc constraints/shift.sdc
	mkdir -p $(UPSET_LAYOUT)/eco
	$(call upset_repair,func,$(UPSET_WORK)/upset_edit.odb,$(UPSET_LAYOUT)/5_2_eco_func.odb)
	$(call upset_repair,shift,$(UPSET_LAYOUT)/5_2_eco_func.odb,$(UPSET_LAYOUT)/5_2_route.odb)
	cp $(ROUTED)/5_1_grt.sdc $(UPSET_LAYOUT)/5_1_grt.sdc
	cat $(UPSET_LAYOUT)/eco/slack_func.txt $(UPSET_LAYOUT)/eco/slack_shift.txt

# Fill, final netlist and GDS of the ECO's result
upset-gds: $(UPSET_LAYOUT)/6_final.gds

$(UPSET_LAYOUT)/6_final.def $(UPSET_LAYOUT)/6_final.v &: $(UPSET_LAYOUT)/5_2_route.odb flow/finish.tcl
	$(PYTHON) flow/stage.py --name upset_6_final --stamps $(UPSET_BUILD)/stamps \
	  --inputs $(ROUTE_SETTINGS) $(UPSET_LAYOUT)/5_2_route.odb flow/finish.tcl --outputs $(UPSET_LAYOUT)/6_final.odb -- \
	  $(UPSET_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	test -f $(UPSET_LAYOUT)/6_final.def

$(UPSET_LAYOUT)/6_final.gds: $(UPSET_LAYOUT)/6_final.def flow/gds_pins.py
	$(UPSET_FLOW) do-klayout_tech do-klayout do-klayout_wrap do-gds-merged
	$(PYTHON_EXE) flow/gds_pins.py --in $(UPSET_LAYOUT)/6_1_merged.gds --out $@

# Checks of the ECO's layout before fill: the copies' distance, the floorplan
# check and the utilization, which count the new cells
$(UPSET_LAYOUT)/5_2_route.def: $(UPSET_LAYOUT)/5_2_route.odb flow/write_def.tcl
	DEF_DB=$< DEF_FILE=$@ $(OPENROAD_EXE) -no_init -exit flow/write_def.tcl

$(UPSET_CHECKS)/copies.txt: $(UPSET_LAYOUT)/5_2_route.def scripts/check_copies.py eco/upset_copies.json
	mkdir -p $(@D)
	$(PYTHON) scripts/check_copies.py --def $< --lef $(word 2,$(TECH_LEFS)) --copies eco/upset_copies.json \
	  --spacing $(UPSET_COPY_SPACING) > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@
	cat $@

$(UPSET_CHECKS)/floorplan.txt: $(UPSET_LAYOUT)/5_2_route.def scripts/check_floorplan.py scripts/utilization.py
	mkdir -p $(@D)
	$(PYTHON) scripts/check_floorplan.py --def $< --floorplan $(LAYOUT_BUILD)/floorplan.json --config flow/config.mk \
	  --lef $(LAYOUT_LEFS) > $@.part || { cat $@.part; exit 1; }
	$(PYTHON) scripts/utilization.py --def $< --lef $(LAYOUT_LEFS) >> $@.part
	mv $@.part $@
	cat $@

# Hand-off views of release 1.1, as for 1.0: one session for the abstract and
# the constraints of each mode, one a corner for parasitics and timing
UPSET_VIEW_INPUTS = $(UPSET_LAYOUT)/6_final.def flow/views.tcl $(foreach mode,$(MODES),constraints/$(mode).sdc) \
                    constraints/common.sdc $(GRADE_DIR)/derates.sdc
UPSET_VIEWS = $(UPSET_HANDOFF)/fec_decoder.gds $(UPSET_HANDOFF)/fec_decoder.v $(UPSET_HANDOFF)/fec_decoder.lef \
              $(foreach mode,$(MODES),$(UPSET_HANDOFF)/fec_decoder_$(mode).sdc) \
              $(foreach corner,$(CORNER_NAMES),$(UPSET_HANDOFF)/fec_decoder_$(corner).lib $(UPSET_HANDOFF)/fec_decoder_$(corner).spef)
UPSET_VIEW_SESSION = VIEW_DIR=$(UPSET_HANDOFF) VIEW_DB=$(UPSET_LAYOUT)/6_final.odb VIEW_CONSTRAINTS=constraints \
                     VIEW_MODES="$(MODES)" VIEW_SRAM_LIBERTY=$(SRAM_TIMING_LIB) \
                     $(OPENROAD_EXE) -threads $(ROUTE_THREADS) -exit flow/views.tcl

upset-handoff: $(UPSET_VIEWS)

$(UPSET_HANDOFF)/fec_decoder.gds: $(UPSET_LAYOUT)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(UPSET_HANDOFF)/fec_decoder.v $(UPSET_HANDOFF)/fec_decoder.lef $(foreach mode,$(MODES),$(UPSET_HANDOFF)/fec_decoder_$(mode).sdc) &: $(UPSET_VIEW_INPUTS)
	VIEW_LIBERTY=$(CELL_LIB)ss_100C_1v60.lib $(UPSET_VIEW_SESSION)

define upset_corner_view
$(UPSET_HANDOFF)/fec_decoder_$(1).lib $(UPSET_HANDOFF)/fec_decoder_$(1).spef &: $(UPSET_VIEW_INPUTS)
	VIEW_CORNER=$(1) VIEW_LIBERTY=$(CELL_LIB)$(1).lib VIEW_RC_RULES=$(RC_RULES).$(2).calibre $$(UPSET_VIEW_SESSION)
endef
$(foreach pair,$(CORNER_RC),$(eval $(call upset_corner_view,$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair))))))

# Own checks of the 1.1 layout and views, as for 1.0, and the copies' distance
upset-checks: $(UPSET_CHECKS)/copies.txt $(UPSET_CHECKS)/floorplan.txt $(UPSET_CHECKS)/trunks.txt \
              $(UPSET_CHECKS)/clocks.txt $(UPSET_CHECKS)/scan_shift.txt $(UPSET_CHECKS)/four_state.txt \
              $(UPSET_CHECKS)/upset_gates.txt
	$(PYTHON) scripts/read_views.py --views $(UPSET_HANDOFF) --out $(UPSET_HANDOFF)/readback \
	  --exe $(READBACK_EXE) --timer $(READBACK_TIMER) \
	  --modes $(MODES) --corners $(CORNER_NAMES) --cell-liberty $(CELL_LIB) --sram-liberty $(SRAM_TIMING_LIB) \
	  --tech-lef $(firstword $(TECH_LEFS)) --derates $(GRADE_DIR)/derates.sdc --threads $(THREADS)

# The upset testbench on the ECO's final netlist (every copy of every hardened
# bit flipped), and its negative checks on two faulty copies of that netlist
$(UPSET_CHECKS)/upset_gates.txt: $(UPSET_LAYOUT)/6_final.v tests/upset/run_upsets.py tests/upset/negative_netlists.py
	mkdir -p $(@D)
	$(MAKE) --no-print-directory upset-bench-gates NETLIST=$< > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	$(MAKE) --no-print-directory upset-bench-negative NETLIST=$< >> $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	mv $@.part $@
	grep -e "^upsets:" -e "^upset-bench-negative:" $@

$(UPSET_CHECKS)/trunks.txt: $(UPSET_LAYOUT)/6_final.def scripts/trunk_report.py
	mkdir -p $(@D)
	$(PYTHON) scripts/trunk_report.py --def $< --lef $(TECH_LEFS) --out $@.part
	mv $@.part $@

$(UPSET_CHECKS)/clocks.txt: $(UPSET_HANDOFF)/fec_decoder.v scripts/clock_report.py \
                            $(foreach corner,$(CORNER_NAMES),$(UPSET_HANDOFF)/fec_decoder_$(corner).spef)
	mkdir -p $(@D)
	$(PYTHON) scripts/clock_report.py --netlist $< --sdc constraints/func.sdc --sram-liberty $(SRAM_TIMING_LIB) \
	  $(foreach corner,$(CORNER_NAMES),--corner $(corner) $(CELL_LIB)$(corner).lib $(UPSET_HANDOFF)/fec_decoder_$(corner).spef) \
	  --out $@.part
	mv $@.part $@

$(UPSET_CHECKS)/scan_shift.txt: $(UPSET_HANDOFF)/fec_decoder.v scripts/scan_shift_sim.py
	mkdir -p $(@D)
	$(PYTHON) scripts/scan_shift_sim.py --netlist $< --work $(UPSET_CHECKS)/scan_shift \
	  --simulator '$(GATE_SIMULATOR)' --out $@.part
	mv $@.part $@

$(UPSET_CHECKS)/four_state.txt: $(UPSET_HANDOFF)/fec_decoder.v scripts/four_state_sim.py
	mkdir -p $(@D)
	$(PYTHON) scripts/four_state_sim.py --netlist $< --id 46454301 --work $(UPSET_CHECKS)/four_state \
	  --simulator '$(GATE_SIMULATOR)' --out $@.part
	mv $@.part $@

# Sign-off of release 1.1: the whole command on the ECO's result, then its own
# checks; either part failing fails the target, after both have run.
upset-signoff: upset-gds upset-handoff
	status=0; \
	signoff run $(UPSET_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/fec_decoder_upset || status=1; \
	$(MAKE) --no-print-directory -k upset-checks || status=1; \
	exit $$status

# The whole sign-off: release 1.0 with its checks, then the ECO and release 1.1
# with theirs. Both run; either failing fails the target.
.PHONY: signoff
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-1.0 || status=1; \
	$(MAKE) --no-print-directory upset-signoff || status=1; \
	exit $$status

# Clock trunk slew and spine arrivals at ss on sign-off's own extraction, for
# 1.0 and for the ECO, read from the folders that make signoff leaves. A
# report for runs/upset-eco.rst, not a check: sign-off times the clock's
# slew limit itself.
TRUNK_SLEW_RUNS = fec_decoder fec_decoder_upset
.PHONY: trunk-slews
trunk-slews:
	mkdir -p build/trunk_slews
	for run in $(TRUNK_SLEW_RUNS); do \
	  TRUNK_RUN=build/signoff/$$run TRUNK_REPORT=build/trunk_slews/$$run.txt TRUNK_SDC=constraints/func.sdc \
	  CELL_LIB=$(CELL_LIB) SRAM_LIBERTY=$(SRAM_TIMING_LIB) LEF_FILES='$(TECH_LEFS)' FLOW_DIR=flow \
	  $(OPENROAD_EXE) -no_init -exit -threads $(THREADS) flow/trunk_slews.tcl || exit 1; \
	  head -12 build/trunk_slews/$$run.txt; \
	done
