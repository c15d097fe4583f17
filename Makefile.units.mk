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
