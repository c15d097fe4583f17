# Upset testbench: single-bit flips in one of two decoder instances, on the 1.0
# RTL, on the patched 1.1 copy and on a netlist

UPSET_BENCH = build/upset_bench
UPSET_JOBS ?= $(THREADS)
UPSET_REGISTERS_1_0 = build/synth/fec_decoder.registers.tsv
UPSET_REGISTERS_1_1 = build/upset/synth/fec_decoder.registers.tsv
UPSET_RELEASE ?= 1.1

.PHONY: upset-targets upset-targets-check upset-bench-1.0 upset-bench upset-bench-gates

$(UPSET_REGISTERS_1_0): build/synth/fec_decoder.synth.v ;

# Flip targets of the 1.0 RTL, committed in tests/upset, from the register record of its synthesis
upset-targets: $(UPSET_REGISTERS_1_0)
	$(PYTHON) tests/upset/gen_flip_targets.py --release 1.0 --registers $(UPSET_REGISTERS_1_0) --out tests/upset

upset-targets-check: $(UPSET_REGISTERS_1_0)
	rm -rf $(UPSET_BENCH)/targets-check
	$(PYTHON) tests/upset/gen_flip_targets.py --release 1.0 --registers $(UPSET_REGISTERS_1_0) --out $(UPSET_BENCH)/targets-check \
	    --counts $(UPSET_BENCH)/groups-1.0.tsv
	diff tests/upset/fec_upset_targets.svh $(UPSET_BENCH)/targets-check/fec_upset_targets.svh
	diff tests/upset/fec_upset_targets.tsv $(UPSET_BENCH)/targets-check/fec_upset_targets.tsv

# Release 1.0 has no upset recovery, so this run fails; its summary is the
# input of the run record.
upset-bench-1.0: upset-targets-check
	$(PYTHON) tests/upset/run_upsets.py --simulator '$(UPSET_SIMULATOR)' --release 1.0 \
	    --out $(UPSET_BENCH)/rtl-1.0 -j $(UPSET_JOBS)

# Release 1.1 on the patched copy, with its targets from the synthesis of that copy
upset-bench: upset-rtl upset-synth
	$(PYTHON) tests/upset/gen_flip_targets.py --release 1.1 --registers $(UPSET_REGISTERS_1_1) \
	    --out $(UPSET_BENCH)/rtl-1.1/targets --counts $(UPSET_BENCH)/groups-1.1.tsv
	$(PYTHON) tests/upset/run_upsets.py --simulator '$(UPSET_SIMULATOR)' --release 1.1 \
	    --design build/upset/src/design.json --targets $(UPSET_BENCH)/rtl-1.1/targets \
	    --out $(UPSET_BENCH)/rtl-1.1 -j $(UPSET_JOBS)

# The hardened groups on a netlist, against the model: make upset-bench-gates NETLIST=FILE
upset-bench-gates:
	@test -n "$(NETLIST)" || { echo "upset-bench-gates needs NETLIST=FILE"; exit 1; }
	$(PYTHON) tests/upset/run_upsets.py --simulator '$(UPSET_GATE_SIMULATOR)' --release $(UPSET_RELEASE) \
	    --netlist $(NETLIST) --out $(UPSET_BENCH)/gates -j $(UPSET_JOBS)
