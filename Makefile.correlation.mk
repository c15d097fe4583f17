# Correlation of the flow's parasitics with sign-off's extraction

# Extraction rules
# The kit's rules with the capacitance of met1, met2 and met4 scaled, so that
# the router's extraction reads sign-off's capacitance on the same wires
# (runs/correlation.rst). Written for every corner; only ss is correlated.
RC_RULES_SCALE ?= met1:0.80 met2:0.96 met4:1.10

define scaled_rules
$(CORRELATED_RC_RULES).$(1).calibre: $(RC_RULES).$(1).calibre scripts/scale_rc_rules.py
	mkdir -p $$(@D)
	$(PYTHON) scripts/scale_rc_rules.py --rules $$< --lef $(firstword $(TECH_LEFS)) --scale $(RC_RULES_SCALE) --out $$@
endef
$(foreach rc,min nom max,$(eval $(call scaled_rules,$(rc))))

.PHONY: rc-rules
rc-rules: $(foreach rc,min nom max,$(CORRELATED_RC_RULES).$(rc).calibre)

# One routed layout read four ways at ss: sign-off's SPEF, the flow's own
# extraction, and its estimates from a global route and from the placement.
# The table judges the first two of the flow's readings against sign-off's.
# For the platform's stock reading, as the flow stood in release 1.1:
#   make correlation CORRELATION_NAME=stock LAYER_RC=$FLOW_HOME/platforms/sky130hd/setRC.tcl \
#     EXTRACTION_RULES=$PDK_ROOT/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
LAYOUT ?= build/signoff/fec_decoder/layout/final.def
SIGNOFF_SPEF ?= build/signoff/fec_decoder/parasitics/ss_100C_1v60.spef
LAYER_RC ?= flow/layer_rc.tcl
EXTRACTION_RULES ?= $(CORRELATED_RC_RULES).max.calibre
CORRELATION_NAME ?= flow
CORRELATION_DIR = build/correlation/$(CORRELATION_NAME)
CORRELATION_READINGS = signoff extraction estimate placement
CORRELATION_PATHS ?= 100

CORRELATION_SESSION = CORR_DIR=$(CORRELATION_DIR) CORR_DEF=$(LAYOUT) CORR_SIGNOFF_SPEF=$(SIGNOFF_SPEF) \
  CORR_LAYER_RC=$(LAYER_RC) CORR_RC_RULES=$(EXTRACTION_RULES) CORR_PATHS=$(CORRELATION_PATHS) \
  CORR_SDC=constraints/func.sdc CELL_LIB=$(CELL_LIB) SRAM_LIBERTY=$(SRAM_TIMING_LIB) LEF_FILES='$(TECH_LEFS)' \
  FLOW_DIR=flow TRUNK_LAYER_HOOK=$(TRUNK_LAYER_HOOK)

.PHONY: correlation
correlation: $(if $(filter $(CORRELATED_RC_RULES)%,$(EXTRACTION_RULES)),$(EXTRACTION_RULES)) $(GRADE_DIR)/derates.sdc
	rm -rf $(CORRELATION_DIR)
	mkdir -p $(CORRELATION_DIR)
	for reading in $(CORRELATION_READINGS); do \
	  env $(CORRELATION_SESSION) CORR_READING=$$reading $(OPENROAD_EXE) -no_init -exit -threads $(THREADS) \
	    -log $(CORRELATION_DIR)/$$reading.log flow/correlation.tcl > /dev/null \
	    || echo "correlation: the $$reading session failed (log in $(CORRELATION_DIR)/$$reading.log)"; \
	done
	$(PYTHON) scripts/correlation_table.py --dir $(CORRELATION_DIR) \
	  --readings $(filter-out signoff,$(CORRELATION_READINGS)) --out $(CORRELATION_DIR)/table.txt \
	  --title "$(LAYOUT) against $(SIGNOFF_SPEF): layer RC $(LAYER_RC), extraction rules $(EXTRACTION_RULES)"
