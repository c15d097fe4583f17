# Upset testbench: single-bit flips in one of two decoder instances, on the 1.0
# RTL, on the patched 1.1 copy and on a netlist

UPSET_BENCH = build/upset_bench
UPSET_JOBS ?= $(THREADS)
UPSET_REGISTERS_1_0 = build/synth/fec_decoder.registers.tsv
UPSET_REGISTERS_1_1 = build/upset/synth/fec_decoder.registers.tsv
UPSET_RELEASE ?= 1.1

.PHONY: upset-targets upset-targets-check upset-bench-1.0 upset-bench upset-bench-gates upset-bench-negative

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

# Negative checks of the gate-level run: on two faulty copies of NETLIST (a
# copy renamed as if merged, a copy that never reloads the vote) the run must
# fail, with the missing copy or the disagreeing copies named. The target
# fails if either run passes or fails for another reason.
UPSET_NEGATIVE = $(UPSET_BENCH)/negative-gates
upset-bench-negative:
	@test -n "$(NETLIST)" || { echo "upset-bench-negative needs NETLIST=FILE"; exit 1; }
	$(PYTHON) tests/upset/negative_netlists.py --netlist $(NETLIST) --out $(UPSET_NEGATIVE)
	for case in missing_copy:'u_registers.u_answer' stuck_copy:'copies of u_line_registers.u_control.copy_1\[0\] disagree'; do \
	  name=$${case%%:*}; expect=$${case#*:}; \
	  if $(PYTHON) tests/upset/run_upsets.py --simulator '$(UPSET_GATE_SIMULATOR)' --release $(UPSET_RELEASE) \
	      --netlist $(UPSET_NEGATIVE)/$$name.v --out $(UPSET_NEGATIVE)/$$name -j $(UPSET_JOBS) > $(UPSET_NEGATIVE)/$$name.log 2>&1; then \
	    echo "upset-bench-negative: $$name passed, and must fail"; exit 1; \
	  fi; \
	  grep -m 3 -e "$$expect" $(UPSET_NEGATIVE)/$$name.log || { echo "upset-bench-negative: $$name failed without naming the fault"; exit 1; }; \
	  echo "upset-bench-negative: $$name fails as it must"; \
	done
