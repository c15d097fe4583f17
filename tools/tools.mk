# Tool commands for synthesis, unit simulation and equivalence checking, included by the Makefile

SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
KIT_LIBS := $(PDK_ROOT)/sky130A/libs.ref
SLOW_LIB := $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIB := $(KIT_LIBS)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib

# Synthesis
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTHESIZE_PATCH = gatesyn tools/synth_patch.tcl
UNIT_TABLE = python3 tools/unit_table.py

# Simulation
# Unit testbenches on the RTL: tests/unit/run_units.py fills in {filelist} and
# {top} and adds each run's plusargs.
UNIT_SIMULATOR = poppy sim --timescale 1ns/1ps --seed 1 -f {filelist} --top {top}
# Upset testbench: tests/upset/run_upsets.py fills in {filelist} and {top}, adds
# each flip's plusargs and runs eight at a time, so each run takes one thread.
# On RTL, registers without reset and the SRAM arrays start at zero in both
# instances: a flip that makes the design read a word that was never written
# would otherwise carry X into the counters, which hardware cannot do. A netlist
# runs from X with the kit's cell models and no timing. The runs share a build
# cache, which takes about a third off each run.
UPSET_SIMULATOR = poppy sim --cache build/upset_bench/cache --x-initial 0 --threads 1 --build-threads 1 --timescale 1ns/1ps --seed 1 -f {filelist} --top {top}
UPSET_GATE_SIMULATOR = poppy sim --cache build/upset_bench/cache -nospecify --threads 1 --build-threads 1 --timescale 1ns/1ps --seed 1 -f {filelist} --top {top}

# Place and route
# laypnr runs the stock flow's OpenROAD steps and scripts.
OPENROAD_EXE ?= $(shell command -v laypnr)

# Equivalence checking
# eqcheck refuses a path through a link and inputs in its working folder, so it
# runs in the real folder with its inputs in in/.
EQUIVALENCE_DIR = $(realpath build)/eqcheck
EQUIVALENCE_BUDGET_S ?= 600

$(EQUIVALENCE_DIR)/in/reference.v: $(RTL_FILES)
	mkdir -p $(@D)
	gatesyn ref --top fec_decoder --lib $(SLOW_LIB) --lib $(SRAM_LIB) --remove-port scan_out \
	    --findings $(@D)/findings.txt --threads $(THREADS) -o $@ $(RTL_FILES)

$(EQUIVALENCE_DIR)/in/netlist.v: $(LAYOUT_PLACED_DEF) scripts/equivalence_netlist.tcl build/grade/$(SRAM).lef
	mkdir -p $(@D)
	DEF_FILE=$(LAYOUT_PLACED_DEF) NETLIST_FILE=$@ SRAM_LEF=build/grade/$(SRAM).lef \
	    $(OPENROAD_EXE) -no_init -exit -threads $(THREADS) scripts/equivalence_netlist.tcl

$(EQUIVALENCE_DIR)/job.yaml: tools/equivalence.yaml build/synth/fec_decoder.synth.v
	mkdir -p $(@D)/in
	rm -rf $(@D)/in/stages
	cp -r build/synth/stages $(@D)/in/stages
	sed -e 's|@SLOW_LIB@|$(SLOW_LIB)|' -e 's|@SRAM_LIB@|$(SRAM_LIB)|' \
	    -e 's|@BUDGET_S@|$(EQUIVALENCE_BUDGET_S)|' -e 's|@THREADS@|$(THREADS)|' $< > $@

# Only exit 0 is a proof; 1 is a difference and 2 no answer.
equivalence-run: $(EQUIVALENCE_DIR)/in/reference.v $(EQUIVALENCE_DIR)/in/netlist.v $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && eqcheck --config job.yaml

.PHONY: equivalence-run

# Release 1.2 against release 1.1 (sources from Makefile.releases.mk)
# Two proofs, both from the same netlist of the 1.2 copy: the 1.1 RTL as the
# reference (the claim), and the copy's own RTL as the reference, which ties
# that netlist to the copy. The tie cells come from the kit's Liberty. Both
# proofs run; the target passes only if both exit 0.
RELEASE_EQUIVALENCE_JOBS = release_1.1 copy

.PHONY: rtl-equivalence-1.1
rtl-equivalence-1.1: release-1.2-copy-synth release-1.1-rtl tools/equivalence_release.yaml
	set -e; \
	for job in $(RELEASE_EQUIVALENCE_JOBS); do \
	  dir=$(RELEASE_EQUIVALENCE_DIR)/$$job; rm -rf $$dir; mkdir -p $$dir/in; \
	  cp $(RELEASE_EQUIVALENCE_DIR)/synth/fec_decoder.synth.v $$dir/in/netlist.v; \
	  cp -r $(RELEASE_EQUIVALENCE_DIR)/synth/stages $$dir/in/stages; \
	  sed -e 's|@SLOW_LIB@|$(SLOW_LIB)|' -e 's|@SRAM_LIB@|$(SRAM_LIB)|' \
	      -e 's|@BUDGET_S@|$(EQUIVALENCE_BUDGET_S)|' -e 's|@THREADS@|$(THREADS)|' \
	      tools/equivalence_release.yaml > $$dir/job.yaml; \
	done
	gatesyn ref --top fec_decoder --lib $(SLOW_LIB) --lib $(SRAM_LIB) --threads $(THREADS) \
	    --findings $(RELEASE_EQUIVALENCE_DIR)/release_1.1/in/findings.txt \
	    -o $(RELEASE_EQUIVALENCE_DIR)/release_1.1/in/reference.v $(call design_files,$(RELEASE_1_1_RTL)/design.json)
	gatesyn ref --top fec_decoder --lib $(SLOW_LIB) --lib $(SRAM_LIB) --threads $(THREADS) \
	    --findings $(RELEASE_EQUIVALENCE_DIR)/copy/in/findings.txt \
	    -o $(RELEASE_EQUIVALENCE_DIR)/copy/in/reference.v $(call design_files,$(RELEASE_1_2_COPY)/design.json)
	status=0; \
	for job in $(RELEASE_EQUIVALENCE_JOBS); do \
	  code=0; (cd $(RELEASE_EQUIVALENCE_DIR)/$$job && eqcheck --config job.yaml > run.txt 2>&1) || code=$$?; \
	  echo "rtl-equivalence-1.1: $$job, revision 0x$(EQUIVALENCE_REVISION): exit $$code"; \
	  tail -4 $(RELEASE_EQUIVALENCE_DIR)/$$job/run.txt; \
	  test $$code = 0 || status=1; \
	done; \
	exit $$status

# A mutant of the register block against the unchanged RTL (Makefile.units.mk
# writes and synthesizes the copy). The mutant's netlist is proved against a
# reference of the unchanged RTL, the claim, and against one of the mutated
# copy, which shows that synthesis kept the mutant. Both must exit 0.
MUTANT_PROOF_JOBS = unchanged mutant

.PHONY: mutant-proof
mutant-proof: mutant-copy-synth tools/equivalence_mutant.yaml
	set -e; \
	for job in $(MUTANT_PROOF_JOBS); do \
	  dir=$(MUTANT_PROOF_DIR)/$$job; rm -rf $$dir; mkdir -p $$dir/in; \
	  cp $(MUTANT_PROOF_DIR)/synth/$(MUTANT_UNIT).synth.v $$dir/in/netlist.v; \
	  cp -r $(MUTANT_PROOF_DIR)/synth/stages/$(MUTANT_UNIT) $$dir/in/stages; \
	  sed -e 's|@TOP@|$(MUTANT_UNIT)|' -e 's|@SLOW_LIB@|$(SLOW_LIB)|' \
	      -e 's|@BUDGET_S@|$(EQUIVALENCE_BUDGET_S)|' -e 's|@THREADS@|$(THREADS)|' \
	      tools/equivalence_mutant.yaml > $$dir/job.yaml; \
	done
	gatesyn ref --top $(MUTANT_UNIT) -G ENGINES=$(ENGINES) --lib $(SLOW_LIB) --threads $(THREADS) \
	    --findings $(MUTANT_PROOF_DIR)/unchanged/in/findings.txt \
	    -o $(MUTANT_PROOF_DIR)/unchanged/in/reference.v $(MUTANT_UNIT_FILES)
	gatesyn ref --top $(MUTANT_UNIT) -G ENGINES=$(ENGINES) --lib $(SLOW_LIB) --threads $(THREADS) \
	    --findings $(MUTANT_PROOF_DIR)/mutant/in/findings.txt \
	    -o $(MUTANT_PROOF_DIR)/mutant/in/reference.v $(patsubst rtl/%,$(MUTANT_PROOF_DIR)/rtl/%,$(MUTANT_UNIT_FILES))
	status=0; \
	for job in $(MUTANT_PROOF_JOBS); do \
	  code=0; (cd $(MUTANT_PROOF_DIR)/$$job && eqcheck --config job.yaml > run.txt 2>&1) || code=$$?; \
	  echo "mutant-proof: mutant $(MUTANT) of $(MUTANT_UNIT) against the $$job RTL: exit $$code"; \
	  tail -2 $(MUTANT_PROOF_DIR)/$$job/run.txt; \
	  test $$code = 0 || status=1; \
	done; \
	exit $$status

# The released layout's final netlist against rtl/ (the netlist from
# Makefile.equivalence.mk). The job is that of a placed base, guided by the
# stage files of the 1.2 base's synthesis. The ECOs' gates have no stage
# files, and nothing in a hint is believed, so they are proved like any other
# logic.
.PHONY: equivalence-final
equivalence-final: final-netlist tools/equivalence.yaml $(RTL_FILES)
	dir=$(FINAL_EQUIVALENCE_DIR); \
	rm -rf $$dir/in/stages $$dir/report.json $$dir/eqcheck.log; \
	cp -r $(FINAL_STAGES) $$dir/in/stages; \
	sed -e 's|@SLOW_LIB@|$(SLOW_LIB)|' -e 's|@SRAM_LIB@|$(SRAM_LIB)|' \
	    -e 's|@BUDGET_S@|$(EQUIVALENCE_BUDGET_S)|' -e 's|@THREADS@|$(THREADS)|' tools/equivalence.yaml > $$dir/job.yaml
	gatesyn ref --top fec_decoder --lib $(SLOW_LIB) --lib $(SRAM_LIB) --remove-port scan_out \
	    --findings $(FINAL_EQUIVALENCE_DIR)/in/findings.txt --threads $(THREADS) \
	    -o $(FINAL_EQUIVALENCE_DIR)/in/reference.v $(RTL_FILES)
	code=0; (cd $(FINAL_EQUIVALENCE_DIR) && eqcheck --config job.yaml > run.txt 2>&1) || code=$$?; \
	echo "equivalence-final: final netlist of the released layout against rtl/: exit $$code"; \
	tail -6 $(FINAL_EQUIVALENCE_DIR)/run.txt; \
	exit $$code

# Release 1.3 against release 1.2 with the UPSET flag held (sources from
# Makefile.equivalence.mk), proved as release 1.2 against 1.1 above: one
# netlist of the 1.3 copy against the 1.2 RTL (the claim) and against the
# copy's own RTL. Both must exit 0.
FLAG_EQUIVALENCE_JOBS = release_1.2 copy

.PHONY: rtl-equivalence-1.2
rtl-equivalence-1.2: release-1.3-copy-synth release-1.2-rtl tools/equivalence_release.yaml
	set -e; \
	for job in $(FLAG_EQUIVALENCE_JOBS); do \
	  dir=$(FLAG_EQUIVALENCE_DIR)/$$job; rm -rf $$dir; mkdir -p $$dir/in; \
	  cp $(FLAG_EQUIVALENCE_DIR)/synth/fec_decoder.synth.v $$dir/in/netlist.v; \
	  cp -r $(FLAG_EQUIVALENCE_DIR)/synth/stages $$dir/in/stages; \
	  sed -e 's|@SLOW_LIB@|$(SLOW_LIB)|' -e 's|@SRAM_LIB@|$(SRAM_LIB)|' \
	      -e 's|@BUDGET_S@|$(EQUIVALENCE_BUDGET_S)|' -e 's|@THREADS@|$(THREADS)|' \
	      tools/equivalence_release.yaml > $$dir/job.yaml; \
	done
	gatesyn ref --top fec_decoder --lib $(SLOW_LIB) --lib $(SRAM_LIB) --threads $(THREADS) \
	    --findings $(FLAG_EQUIVALENCE_DIR)/release_1.2/in/findings.txt \
	    -o $(FLAG_EQUIVALENCE_DIR)/release_1.2/in/reference.v $(call design_files,$(RELEASE_1_2_RTL)/design.json)
	gatesyn ref --top fec_decoder --lib $(SLOW_LIB) --lib $(SRAM_LIB) --threads $(THREADS) \
	    --findings $(FLAG_EQUIVALENCE_DIR)/copy/in/findings.txt \
	    -o $(FLAG_EQUIVALENCE_DIR)/copy/in/reference.v $(call design_files,$(RELEASE_1_3_COPY)/design.json)
	status=0; \
	for job in $(FLAG_EQUIVALENCE_JOBS); do \
	  code=0; (cd $(FLAG_EQUIVALENCE_DIR)/$$job && eqcheck --config job.yaml > run.txt 2>&1) || code=$$?; \
	  echo "rtl-equivalence-1.2: $$job, revision 0x$(FLAG_EQUIVALENCE_REVISION), UPSET flag $(UPSET_FLAG): exit $$code"; \
	  tail -4 $(FLAG_EQUIVALENCE_DIR)/$$job/run.txt; \
	  test $$code = 0 || status=1; \
	done; \
	exit $$status
