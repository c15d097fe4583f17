# Layout through detailed placement, its reports and its floorplan check.
# The router comes from tools/tools.mk as OPENROAD_EXE.

PYTHON ?= python3
LAYOUT_BUILD ?= $(CURDIR)/build/flow
LAYOUT_PICTURES ?= $(CURDIR)/build/layout
LAYOUT_THREADS ?= 8
SYNTH_NETLIST ?= $(CURDIR)/build/synth/fec_decoder.synth.v
GRADE_DIR ?= $(CURDIR)/build/grade
FLOW_SDC ?= $(CURDIR)/flow/flow.sdc

LAYOUT_RESULTS = $(LAYOUT_BUILD)/results/sky130hd/fec_decoder/base
LAYOUT_PLACED_DEF = $(LAYOUT_RESULTS)/3_place.def
LAYOUT_REPORTS = $(LAYOUT_BUILD)/reports/sky130hd/fec_decoder/base
PLATFORM_LEF = $(FLOW_HOME)/platforms/sky130hd/lef
SRAM_LEF = $(GRADE_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
SRAM_VIEWS = $(SRAM_LEF) $(GRADE_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
LAYOUT_LEFS = $(PLATFORM_LEF)/sky130_fd_sc_hd.tlef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)
LAYOUT_SDC = $(FLOW_SDC) constraints/func.sdc constraints/common.sdc $(GRADE_DIR)/derates.sdc

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=$(LAYOUT_THREADS) \
       OPENROAD_EXE=$(OPENROAD_EXE) LAYOUT_BUILD=$(LAYOUT_BUILD) \
       SYNTH_NETLIST=$(SYNTH_NETLIST) GRADE_DIR=$(GRADE_DIR) FLOW_SDC=$(FLOW_SDC)

# A stage runs again only when the content of its inputs, the flow settings,
# the constraints or the router itself has changed.
ROUTER_BINARY = $(shell command -v $(OPENROAD_EXE))
LAYOUT_COMMON = flow/config.mk flow/layer_rc.tcl $(LAYOUT_BUILD)/floorplan.mk $(ROUTER_BINARY) $(SRAM_VIEWS) \
                $(LAYOUT_SDC) flow/read_constraints.tcl flow/save_stage.tcl

define layout_stage
$(PYTHON) flow/stage.py --name $(1) --stamps $(LAYOUT_BUILD)/stamps \
  --inputs $(LAYOUT_COMMON) $(2) \
  --outputs $(LAYOUT_RESULTS)/$(1).odb $(LAYOUT_RESULTS)/$(1).def \
  -- $(ORFS) $(3)
endef

PENDING = signoff/pending
FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --floorplan $(LAYOUT_BUILD)/floorplan.json \
                  --config flow/config.mk --lef $(LAYOUT_LEFS) --pending $(PENDING)
NEGATIVE = $(LAYOUT_BUILD)/negative

.PHONY: layout layout-floorplan layout-place layout-reports layout-check layout-check-negative layout-picture

layout: layout-place layout-reports layout-check layout-picture

$(LAYOUT_BUILD)/floorplan.json $(LAYOUT_BUILD)/floorplan.tcl $(LAYOUT_BUILD)/floorplan.mk &: \
  $(SYNTH_NETLIST) flow/floorplan.py $(SRAM_VIEWS)
	mkdir -p $(LAYOUT_BUILD)
	$(PYTHON) flow/floorplan.py --netlist $(SYNTH_NETLIST) \
	  --lef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef $(SRAM_LEF) \
	  --json $(LAYOUT_BUILD)/floorplan.json --tcl $(LAYOUT_BUILD)/floorplan.tcl \
	  --make $(LAYOUT_BUILD)/floorplan.mk

layout-floorplan: $(LAYOUT_BUILD)/floorplan.json $(SRAM_VIEWS) $(LAYOUT_SDC)
	mkdir -p $(LAYOUT_RESULTS)
	cp $(SYNTH_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	echo "source $(FLOW_SDC)" > $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_constraints.tcl
	$(call layout_stage,1_synth,$(SYNTH_NETLIST),do-1_synth)
	$(call layout_stage,2_1_floorplan,$(LAYOUT_RESULTS)/1_synth.odb \
	  flow/revision_ties.tcl flow/post_floorplan.tcl flow/scan_swap.tcl flow/sram_drivers.tcl,do-2_1_floorplan)
	$(call layout_stage,2_2_floorplan_macro,$(LAYOUT_RESULTS)/2_1_floorplan.odb $(LAYOUT_BUILD)/floorplan.tcl \
	  flow/macros.tcl flow/check_macros.tcl flow/pins_and_regions.tcl,do-2_2_floorplan_macro)
	$(call layout_stage,2_3_floorplan_tapcell,$(LAYOUT_RESULTS)/2_2_floorplan_macro.odb $(LAYOUT_BUILD)/floorplan.tcl \
	  flow/tapcell.tcl flow/post_tapcell.tcl flow/place_sram_drivers.tcl flow/spares.tcl,do-2_3_floorplan_tapcell)
	$(call layout_stage,2_4_floorplan_pdn,$(LAYOUT_RESULTS)/2_3_floorplan_tapcell.odb $(LAYOUT_BUILD)/floorplan.tcl \
	  flow/pdn.tcl flow/check_supplies.tcl,do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)

layout-place: layout-floorplan
	$(call layout_stage,3_1_place_gp_skip_io,$(LAYOUT_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl,do-3_1_place_gp_skip_io)
	$(call layout_stage,3_2_place_iop,$(LAYOUT_RESULTS)/3_1_place_gp_skip_io.odb,do-3_2_place_iop)
	$(call layout_stage,3_3_place_gp,$(LAYOUT_RESULTS)/3_2_place_iop.odb flow/post_global_place.tcl \
	  flow/spare_chains.tcl flow/check_endpoints.tcl,do-3_3_place_gp)
	$(call layout_stage,3_4_place_resized,$(LAYOUT_RESULTS)/3_3_place_gp.odb,do-3_4_place_resized)
	$(call layout_stage,3_5_place_dp,$(LAYOUT_RESULTS)/3_4_place_resized.odb flow/check_supplies.tcl \
	  flow/copies.tcl flow/copies.json,do-3_5_place_dp do-3_place do-3_place.sdc)
	cp $(LAYOUT_RESULTS)/3_5_place_dp.def $(LAYOUT_PLACED_DEF)

layout-reports: layout-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl CORNERS=slow
	$(PYTHON) scripts/utilization.py --def $(LAYOUT_PLACED_DEF) \
	  --lef $(LAYOUT_LEFS) > $(LAYOUT_REPORTS)/utilization.rpt
	cat $(LAYOUT_REPORTS)/utilization.rpt

layout-check: layout-place
	$(FLOORPLAN_CHECK) --def $(LAYOUT_PLACED_DEF)
	$(PYTHON) scripts/check_copies.py --def $(LAYOUT_PLACED_DEF) --lef $(LAYOUT_LEFS) \
	  --copies flow/copies.json --spacing 20

# The floorplan check must fail on the placed DEF with a revision tie replaced,
# as the tie repair would replace it, with one spare gone and another's input
# untied, and with the set-type spare flip-flops gone, which leaves every set
# register without a spare of its kind, however far the pending list lets
# the set registers' reach go. It passes both on the DEF itself. Its listed
# misses must not hide a failure: the check must fail on the placed DEF when
# the list also names an item that passes, and when the list leaves out its
# rows for the placed DEF while they still fail.
layout-check-negative: layout-place
	mkdir -p $(NEGATIVE)
	$(FLOORPLAN_CHECK) --def $(LAYOUT_PLACED_DEF) > $(NEGATIVE)/placed.txt || true
	grep -q '^PASS revision' $(NEGATIVE)/placed.txt && grep -q '^PASS spares' $(NEGATIVE)/placed.txt
	sed -e 's/u_registers\.u_revision_tie_3 /u_registers.revision_tie_3_replaced /' \
	  $(LAYOUT_PLACED_DEF) > $(NEGATIVE)/revision.def
	! $(FLOORPLAN_CHECK) --def $(NEGATIVE)/revision.def > $(NEGATIVE)/revision.txt
	grep -A2 '^FAIL revision' $(NEGATIVE)/revision.txt
	sed -e '/^ *- spare_registers_0_mux2_0 /d' -e 's/ ( spare_engine1_0_nand2_0 A )//' \
	  $(LAYOUT_PLACED_DEF) > $(NEGATIVE)/spares.def
	! $(FLOORPLAN_CHECK) --def $(NEGATIVE)/spares.def > $(NEGATIVE)/spares.txt
	grep -A3 '^FAIL spares' $(NEGATIVE)/spares.txt
	sed -e '/^ *- spare_[a-z0-9_]*_sdfstp_[0-9]* /d' $(LAYOUT_PLACED_DEF) > $(NEGATIVE)/set_spares.def
	! $(FLOORPLAN_CHECK) --def $(NEGATIVE)/set_spares.def > $(NEGATIVE)/set_spares.txt
	grep '^FAIL reach\.set .* inf um' $(NEGATIVE)/set_spares.txt
	{ cat $(PENDING); echo "floorplan.placed.revision  a row under which nothing fails"; } > $(NEGATIVE)/stale.pending
	! $(FLOORPLAN_CHECK) --def $(LAYOUT_PLACED_DEF) --pending $(NEGATIVE)/stale.pending > $(NEGATIVE)/stale.txt
	grep '^FAIL revision .* remove the row' $(NEGATIVE)/stale.txt
	if grep -q '^floorplan\.placed\.' $(PENDING); then \
	  grep -v '^floorplan\.placed\.' $(PENDING) > $(NEGATIVE)/unlisted.pending; \
	  ! $(FLOORPLAN_CHECK) --def $(LAYOUT_PLACED_DEF) --pending $(NEGATIVE)/unlisted.pending > $(NEGATIVE)/unlisted.txt && \
	  grep '^FAIL' $(NEGATIVE)/unlisted.txt; \
	fi

layout-picture: layout-place
	$(PYTHON) scripts/layout_picture.py --def $(LAYOUT_PLACED_DEF) \
	  --lef $(LAYOUT_LEFS) --png $(LAYOUT_PICTURES)/placed.png
