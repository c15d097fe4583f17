# Unit testbenches on the RTL and their generated vectors

UNIT_BUILD = build/units
UNIT_ENGINE_CASES = basic flush load queue

# The vectors in tests/cases/unit_* are written again from the model into the
# build folder and must come out the same as the committed ones.
unit-vectors-check:
	rm -rf $(UNIT_BUILD)/vectors
	$(PYTHON) tests/unit/gen_decoder_vectors.py --output $(UNIT_BUILD)/vectors/unit_decoder/vectors.hex > /dev/null
	for case in $(UNIT_ENGINE_CASES); do \
	  $(PYTHON) tests/unit/gen_engine_vectors.py --case $$case --output $(UNIT_BUILD)/vectors/unit_engine/$$case > /dev/null || exit 1; \
	done
	$(PYTHON) tests/unit/gen_prbs_words.py --output $(UNIT_BUILD)/vectors/unit_input/prbs_words.hex
	diff -r tests/cases/unit_decoder $(UNIT_BUILD)/vectors/unit_decoder
	diff -r tests/cases/unit_engine $(UNIT_BUILD)/vectors/unit_engine
	diff -r tests/cases/unit_input $(UNIT_BUILD)/vectors/unit_input

units: unit-vectors-check
	$(PYTHON) tests/unit/run_units.py --simulator '$(UNIT_SIMULATOR)' --out $(UNIT_BUILD)

# The unit runs on copies of the RTL with each survivor of the sign-off
# command's mutant draw: every one must be caught by a unit run
unit-mutants: unit-vectors-check
	$(PYTHON) tests/unit/run_mutants.py --simulator '$(UNIT_SIMULATOR)' --out $(UNIT_BUILD)/mutants

# Writes the committed vectors again, after a change to the model or a generator
unit-vectors:
	$(PYTHON) tests/unit/gen_decoder_vectors.py
	for case in $(UNIT_ENGINE_CASES); do $(PYTHON) tests/unit/gen_engine_vectors.py --case $$case || exit 1; done
	$(PYTHON) tests/unit/gen_prbs_words.py

.PHONY: units unit-mutants unit-vectors unit-vectors-check

# Survivor 10 of the mutant draw changes no output, so no run can catch it.
# make mutant-proof proves the register block with it equal to the unchanged
# one (tools/tools.mk); with MUTANT=10v, an edit of the same branch that the
# outputs do show, the proof must fail.
MUTANT ?= 10
MUTANT_UNIT = fec_apb_registers
MUTANT_PROOF_DIR = $(realpath build)/mutant_proof
MUTANT_UNIT_FILES = $(filter-out rtl/fec_decoder.sv,$(RTL_FILES))

.PHONY: mutant-copy-synth
mutant-copy-synth: build/grade/derates.sdc
	$(PYTHON) tests/unit/run_mutants.py --write-copy $(MUTANT) --out $(MUTANT_PROOF_DIR)/rtl
	$(SYNTHESIZE) $(MUTANT_UNIT) $(MUTANT_PROOF_DIR)/synth $(THREADS) ENGINES=$(ENGINES) \
	    $(patsubst rtl/%,$(MUTANT_PROOF_DIR)/rtl/%,$(MUTANT_UNIT_FILES)) > $(MUTANT_PROOF_DIR)/synth.log 2>&1 || \
	    { tail -20 $(MUTANT_PROOF_DIR)/synth.log; exit 1; }
