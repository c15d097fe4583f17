# Rehearsal of a metal-only ECO on the released routed design: revision 0x13
# eco/revision.patch makes the RTL and bench of the new revision in a copy;
# eco/revision_edits.tcl rewires the revision ties to match. The stage
# itself (edit, route, join) serves any metal-only ECO: give it other edits
# and another start with REHEARSAL_EDITS and REHEARSAL_START.

REHEARSAL_BUILD ?= $(CURDIR)/build/rehearsal
REHEARSAL_SRC = build/rehearsal/src
REHEARSAL_CONFIG = signoff/fec_decoder_rehearsal.toml
REHEARSAL_PATCH ?= eco/revision.patch
REHEARSAL_EDITS ?= eco/revision_edits.tcl

.PHONY: rehearsal-rtl rehearsal-bench rehearsal-synth rehearsal-ties rehearsal-config-check

# The patched copy of the RTL, bench and design.json
rehearsal-rtl: $(REHEARSAL_SRC)/design.json

$(REHEARSAL_SRC)/design.json: $(REHEARSAL_PATCH) design.json $(RTL_FILES) tb/fec_decoder_tb.sv
	rm -rf $(REHEARSAL_SRC)
	mkdir -p $(REHEARSAL_SRC)
	cp -r rtl tb design.json $(REHEARSAL_SRC)/
	patch -s -d $(REHEARSAL_SRC) -p1 --no-backup-if-mismatch < $(REHEARSAL_PATCH)
	sed -i -e 's|"rtl/|"$(REHEARSAL_SRC)/rtl/|g' -e 's|"tb/|"$(REHEARSAL_SRC)/tb/|g' $(REHEARSAL_SRC)/design.json

REHEARSAL_RTL_FILES = $(shell test -f $(REHEARSAL_SRC)/design.json && python3 -c 'import json; print(*json.load(open("$(REHEARSAL_SRC)/design.json"))["files"])')

rehearsal-bench: rehearsal-rtl
	signoff run $(REHEARSAL_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/rehearsal_bench

# Synthesis of the patched copy, the netlist that sign-off's equivalence
# check holds the rewired layout to
rehearsal-synth: $(REHEARSAL_BUILD)/synth/fec_decoder.synth.v

$(REHEARSAL_BUILD)/synth/fec_decoder.synth.v: $(REHEARSAL_SRC)/design.json build/grade/derates.sdc tools/synth.tcl \
                                             constraints/func.sdc constraints/common.sdc
	$(SYNTHESIZE) fec_decoder $(REHEARSAL_BUILD)/synth $(THREADS) $(REHEARSAL_RTL_FILES)

# The revision ties in the rehearsal's netlist give 0x13
rehearsal-ties: $(REHEARSAL_BUILD)/synth/fec_decoder.synth.v scripts/check_revision_ties.py
	$(PYTHON) scripts/check_revision_ties.py --netlist $< --liberty $(SLOW_LIB) --revision 13

# The rehearsal's configuration holds the release's settings but for its own
rehearsal-config-check: signoff/fec_decoder.toml $(REHEARSAL_CONFIG) scripts/check_config_pair.py
	$(PYTHON) scripts/check_config_pair.py --release signoff/fec_decoder.toml --eco $(REHEARSAL_CONFIG)

# The stage on the released routed and filled database
# Three sessions: the pin edits on the database, the route of the touched
# nets in a scratch session that holds every other net's wiring, and the
# new wiring joined into the edited database. The result is the fill
# stage's database of a flow variant of its own; the flow's final stage
# and GDS merge run on it as on the release. Fill, placement and every
# other wire are those of the start.
REHEARSAL_START ?= $(ROUTED)
REHEARSAL_VARIANT ?= rehearsal
REHEARSAL_LAYOUT = $(ROUTE_BUILD)/results/sky130hd/fec_decoder/$(REHEARSAL_VARIANT)
REHEARSAL_WORK = $(REHEARSAL_BUILD)/work
REHEARSAL_CHECKS = $(REHEARSAL_BUILD)/checks
REHEARSAL_FLOW = $(ROUTE_FLOW) FLOW_VARIANT=$(REHEARSAL_VARIANT)
# The rewired nets are routed on met1 and met2 (with li1 and the vias
# between them at the pins); every layer above is frozen, met3 with the vias
# on each side of it. Change both together with the configuration's layers.
REHEARSAL_LAYERS ?= met1-met2
REHEARSAL_FROZEN_LAYERS ?= via2 met3 via3 met4 via4 met5

METAL_ECO_SESSION = METAL_ECO_WORK=$(REHEARSAL_WORK) FLOW_DIR=$(CURDIR)/flow \
  METAL_ECO_LEFS='$(TECH_LEFS)' METAL_ECO_LAYERS=$(REHEARSAL_LAYERS) METAL_ECO_ROUTE_HOOK=$(METAL_ECO_ROUTE_HOOK)
METAL_ECO_SCRIPTS = flow/metal_eco_edit.tcl flow/metal_eco_route.tcl flow/metal_eco_join.tcl flow/wire_record.tcl \
                    $(METAL_ECO_ROUTE_HOOK)

# Each session is timed into times.txt, and its log's end shown if it fails.
define metal_eco_session
TIMEFORMAT='$(1) %R s'; { time env $(METAL_ECO_SESSION) $(2) $(OPENROAD_EXE) -threads $(ROUTE_THREADS) -log $(REHEARSAL_WORK)/$(1).log \
  -exit flow/metal_eco_$(1).tcl > /dev/null 2>&1; } 2>> $(REHEARSAL_WORK)/times.txt || \
  { tail -20 $(REHEARSAL_WORK)/$(1).log; exit 1; }
endef

.PHONY: rehearsal-eco rehearsal-gds rehearsal-compare rehearsal-compare-negative rehearsal-handoff rehearsal-signoff

rehearsal-eco: $(REHEARSAL_LAYOUT)/6_1_fill.odb

# The start's DEF is kept as it was released, for sign-off's frozen check and
# the comparison below.
$(REHEARSAL_LAYOUT)/6_1_fill.odb: $(REHEARSAL_START)/6_final.odb $(REHEARSAL_START)/6_final.def \
                                  $(REHEARSAL_START)/6_final.sdc $(REHEARSAL_EDITS) $(METAL_ECO_SCRIPTS)
	rm -rf $(REHEARSAL_WORK)
	mkdir -p $(REHEARSAL_WORK) $(REHEARSAL_LAYOUT)
	cp $(REHEARSAL_START)/6_final.def $(REHEARSAL_WORK)/start.def
	$(call metal_eco_session,edit,METAL_ECO_DB_IN=$(REHEARSAL_START)/6_final.odb METAL_ECO_EDITS=$(abspath $(REHEARSAL_EDITS)))
	$(call metal_eco_session,route)
	$(call metal_eco_session,join,METAL_ECO_DB_OUT=$@)
	grep -h "^metal_eco:" $(REHEARSAL_WORK)/edit.log $(REHEARSAL_WORK)/route.log $(REHEARSAL_WORK)/join.log
	cat $(REHEARSAL_WORK)/times.txt
	for stage in 5_route 6_1_fill; do cp $(REHEARSAL_START)/6_final.sdc $(REHEARSAL_LAYOUT)/$$stage.sdc; done

# DEF, final netlist and parasitics from the flow's final stage, then the
# GDS as for the release
rehearsal-gds: $(REHEARSAL_LAYOUT)/6_final.gds

$(REHEARSAL_LAYOUT)/6_final.def $(REHEARSAL_LAYOUT)/6_final.v &: $(REHEARSAL_LAYOUT)/6_1_fill.odb flow/finish.tcl
	$(REHEARSAL_FLOW) do-6_final.sdc do-6_report
	test -f $(REHEARSAL_LAYOUT)/6_final.def

$(REHEARSAL_LAYOUT)/6_final.gds: $(REHEARSAL_LAYOUT)/6_final.def flow/gds_pins.py
	$(REHEARSAL_FLOW) do-klayout_tech do-klayout do-klayout_wrap do-gds-merged
	$(PYTHON_EXE) flow/gds_pins.py --in $(REHEARSAL_LAYOUT)/6_1_merged.gds --out $@

# Only the touched nets differ from the start, and none of their wiring on a
# frozen layer. The negative check damages three copies of the result: a
# wire of another net moved by one track, a met4 wire added to a touched net,
# and a cell moved by one site; the comparison must fail on each.
rehearsal-compare: $(REHEARSAL_CHECKS)/compare.txt

$(REHEARSAL_CHECKS)/compare.txt: $(REHEARSAL_LAYOUT)/6_final.def scripts/compare_def.py
	mkdir -p $(@D)
	$(PYTHON) scripts/compare_def.py --start $(REHEARSAL_WORK)/start.def --final $< \
	  --nets $(REHEARSAL_WORK)/touched.txt --frozen-layers $(REHEARSAL_FROZEN_LAYERS) \
	  --lef $(firstword $(TECH_LEFS)) > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@
	cat $@

rehearsal-compare-negative: $(REHEARSAL_LAYOUT)/6_final.def scripts/compare_def.py tests/metal_eco/damage_def.py
	mkdir -p $(REHEARSAL_CHECKS)/negative
	for damage in other_net frozen_layer cell_moved; do \
	  result=$(REHEARSAL_CHECKS)/negative/$$damage; \
	  $(PYTHON) tests/metal_eco/damage_def.py --def $< --damage $$damage --nets $(REHEARSAL_WORK)/touched.txt \
	    --out $$result.def > $$result.txt || exit 1; \
	  if $(PYTHON) scripts/compare_def.py --start $(REHEARSAL_WORK)/start.def --final $$result.def \
	       --nets $(REHEARSAL_WORK)/touched.txt --frozen-layers $(REHEARSAL_FROZEN_LAYERS) \
	       --lef $(firstword $(TECH_LEFS)) >> $$result.txt; then \
	    echo "rehearsal-compare-negative: $$damage passed the comparison"; exit 1; \
	  fi; \
	  name=$$(sed -n 's/^damage: [a-z_]* //p' $$result.txt); \
	  grep -F "FAULT" $$result.txt | grep -q -F -- "$$name" || \
	    { echo "rehearsal-compare-negative: $$damage failed without naming $$name"; exit 1; }; \
	  echo "rehearsal-compare-negative: $$damage of $$name fails as it must"; \
	  grep "^FAULT" $$result.txt; \
	  rm $$result.def; \
	done

# Hand-off views of the rehearsal, as for the release
REHEARSAL_HANDOFF = $(REHEARSAL_BUILD)/handoff
REHEARSAL_VIEW_INPUTS = $(REHEARSAL_LAYOUT)/6_final.def flow/views.tcl $(foreach mode,$(MODES),constraints/$(mode).sdc) \
                        constraints/common.sdc $(GRADE_DIR)/derates.sdc
REHEARSAL_VIEWS = $(REHEARSAL_HANDOFF)/fec_decoder.gds $(REHEARSAL_HANDOFF)/fec_decoder.v $(REHEARSAL_HANDOFF)/fec_decoder.lef \
                  $(foreach mode,$(MODES),$(REHEARSAL_HANDOFF)/fec_decoder_$(mode).sdc) \
                  $(foreach corner,$(CORNER_NAMES),$(REHEARSAL_HANDOFF)/fec_decoder_$(corner).lib $(REHEARSAL_HANDOFF)/fec_decoder_$(corner).spef)
REHEARSAL_VIEW_SESSION = VIEW_DIR=$(REHEARSAL_HANDOFF) VIEW_DB=$(REHEARSAL_LAYOUT)/6_final.odb VIEW_CONSTRAINTS=constraints \
                         VIEW_MODES="$(MODES)" VIEW_SRAM_LIBERTY=$(SRAM_TIMING_LIB) \
                         $(OPENROAD_EXE) -threads $(ROUTE_THREADS) -exit flow/views.tcl

rehearsal-handoff: $(REHEARSAL_VIEWS)

$(REHEARSAL_HANDOFF)/fec_decoder.gds: $(REHEARSAL_LAYOUT)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(REHEARSAL_HANDOFF)/fec_decoder.v $(REHEARSAL_HANDOFF)/fec_decoder.lef $(foreach mode,$(MODES),$(REHEARSAL_HANDOFF)/fec_decoder_$(mode).sdc) &: $(REHEARSAL_VIEW_INPUTS)
	VIEW_LIBERTY=$(CELL_LIB)ss_100C_1v60.lib $(REHEARSAL_VIEW_SESSION)

REHEARSAL_RCX = $(REHEARSAL_BUILD)/rcx
define rehearsal_corner_view
$(REHEARSAL_RCX)/fec_decoder_$(1).spef: $(REHEARSAL_LAYOUT)/6_final.def scripts/clock_branches.tcl
	mkdir -p $(REHEARSAL_RCX)
	$(RCX_SESSION) BRANCH_DEF=$$< BRANCH_LIBERTY=$(CELL_LIB)$(1).lib BRANCH_RULES=$(RC_RULES).$(2).calibre \
	  BRANCH_SPEF=$$@.part $(EXTRACT_EXE) -no_splash -no_init -threads 1 -exit scripts/clock_branches.tcl \
	  > $(REHEARSAL_RCX)/$(1).log 2>&1 || (tail -20 $(REHEARSAL_RCX)/$(1).log; false)
	mv $$@.part $$@

$(REHEARSAL_HANDOFF)/fec_decoder_$(1).lib $(REHEARSAL_HANDOFF)/fec_decoder_$(1).spef &: $(REHEARSAL_VIEW_INPUTS) $(REHEARSAL_RCX)/fec_decoder_$(1).spef
	VIEW_CORNER=$(1) VIEW_LIBERTY=$(CELL_LIB)$(1).lib VIEW_SPEF=$(REHEARSAL_RCX)/fec_decoder_$(1).spef $$(REHEARSAL_VIEW_SESSION)
endef
$(foreach pair,$(CORNER_RC),$(eval $(call rehearsal_corner_view,$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair))))))

# The whole command on the rehearsal, with the configuration and tie checks
# before it and the comparison and its negative check after it; any part
# failing fails the target, after all have run. The
# rehearsal is a record, not a release, so it runs without --release.
REHEARSAL_SIGNOFF_FLAGS ?=
rehearsal-signoff: rehearsal-synth rehearsal-gds rehearsal-handoff
	status=0; \
	$(MAKE) --no-print-directory rehearsal-config-check rehearsal-ties || status=1; \
	signoff run $(REHEARSAL_CONFIG) -j $(SIGNOFF_THREADS) $(REHEARSAL_SIGNOFF_FLAGS) --out build/signoff/fec_decoder_rehearsal || status=1; \
	$(MAKE) --no-print-directory rehearsal-compare rehearsal-compare-negative || status=1; \
	exit $$status
