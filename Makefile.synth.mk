# Grade, synthesis and equivalence checking

THREADS ?= 8
ENGINES = $(shell sed -n 's/^ *parameter int ENGINES *= *\([0-9]*\).*/\1/p' rtl/fec_decoder.sv)
RTL_FILES = $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
UNITS = fec_input_stage fec_engine fec_delay_lines fec_output_stage fec_apb_registers fec_line_registers
LAYOUT_PLACED_DEF ?= build/flow/results/sky130hd/fec_decoder/base/3_place.def

include tools/tools.mk

.PHONY: grade synth synth-units equivalence revision-ties

# Long-life grade
grade: build/grade/derates.sdc

build/grade/derates.sdc: scripts/grade.py
	python3 scripts/grade.py --out build/grade

# Synthesis
synth: build/synth/fec_decoder.synth.v

build/synth/fec_decoder.synth.v: $(RTL_FILES) constraints/func.sdc constraints/common.sdc \
                                 build/grade/derates.sdc tools/synth.tcl
	$(SYNTHESIZE) fec_decoder build/synth $(THREADS) $(RTL_FILES)

# Revision ties of ID in the synthesized netlist: each of the eight cells is
# there by name and its bit's output reaches that bit's read-data register.
REVISION = 14

revision-ties: build/synth/fec_decoder.synth.v scripts/check_revision_ties.py
	$(PYTHON) scripts/check_revision_ties.py --netlist $< --liberty $(SLOW_LIB) --revision $(REVISION)

# Units that take the number of engines get the top's.
UNIT_PARAMETERS_fec_apb_registers = ENGINES=$(ENGINES)
UNIT_PARAMETERS_fec_line_registers = ENGINES=$(ENGINES)

build/synth/units/%.synth.v: $(RTL_FILES) build/grade/derates.sdc tools/synth.tcl
	$(SYNTHESIZE) $* build/synth/units $(THREADS) $(UNIT_PARAMETERS_$*) $(filter-out rtl/fec_decoder.sv,$(RTL_FILES))

synth-units: build/synth/units.rst

build/synth/units.rst: $(UNITS:%=build/synth/units/%.synth.v) build/synth/fec_decoder.synth.v
	$(UNIT_TABLE) --units build/synth/units --top build/synth --engines $(ENGINES) -o $@

# Equivalence of the placed, scan-stitched netlist with the RTL
equivalence: equivalence-run
