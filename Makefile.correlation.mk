# Correlation of the flow's parasitics with sign-off's extraction

# One routed layout read four ways at ss: sign-off's SPEF, the flow's own
# extraction, and its estimates from a global route and from the placement.
# The table judges the first two of the flow's readings against sign-off's.
LAYOUT ?= build/signoff/fec_decoder/layout/final.def
SIGNOFF_SPEF ?= build/signoff/fec_decoder/parasitics/ss_100C_1v60.spef
LAYER_RC ?= $(FLOW_HOME)/platforms/sky130hd/setRC.tcl
EXTRACTION_RULES ?= $(RC_RULES).max.calibre
CORRELATION_NAME ?= stock
CORRELATION_DIR = build/correlation/$(CORRELATION_NAME)
CORRELATION_READINGS = signoff extraction estimate placement
CORRELATION_PATHS ?= 100

CORRELATION_SESSION = CORR_DIR=$(CORRELATION_DIR) CORR_DEF=$(LAYOUT) CORR_SIGNOFF_SPEF=$(SIGNOFF_SPEF) \
  CORR_LAYER_RC=$(LAYER_RC) CORR_RC_RULES=$(EXTRACTION_RULES) CORR_PATHS=$(CORRELATION_PATHS) \
  CORR_SDC=constraints/func.sdc CELL_LIB=$(CELL_LIB) SRAM_LIBERTY=$(SRAM_TIMING_LIB) LEF_FILES='$(TECH_LEFS)' \
  FLOW_DIR=flow TRUNK_LAYER_HOOK=$(TRUNK_LAYER_HOOK)

.PHONY: correlation
correlation: $(GRADE_DIR)/derates.sdc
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
