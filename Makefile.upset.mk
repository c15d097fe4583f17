# Upset testbench: single-bit flips in one of two decoder instances, on the
# RTL in rtl/ (release 1.4), on the RTL of release 1.0 and on a netlist

UPSET_BENCH = build/upset_bench
UPSET_JOBS ?= $(THREADS)
UPSET_RELEASE ?= 1.4
# The released netlist is release 1.4, the metal-only ECO of 1.3.
UPSET_GATE_RELEASE ?= 1.4
UPSET_REGISTERS = build/synth/fec_decoder.registers.tsv

.PHONY: upset-targets upset-targets-check upset-bench-1.0 upset-bench upset-bench-gates upset-bench-negative

$(UPSET_REGISTERS): build/synth/fec_decoder.synth.v ;

# The release in rtl/, with its flip targets from the synthesis of rtl/
upset-bench: $(UPSET_REGISTERS)
	$(PYTHON) tests/upset/gen_flip_targets.py --release $(UPSET_RELEASE) --registers $(UPSET_REGISTERS) \
	    --out $(UPSET_BENCH)/rtl-$(UPSET_RELEASE)/targets --counts $(UPSET_BENCH)/groups-$(UPSET_RELEASE).tsv
	$(PYTHON) tests/upset/run_upsets.py --simulator '$(UPSET_SIMULATOR)' --release $(UPSET_RELEASE) \
	    --targets $(UPSET_BENCH)/rtl-$(UPSET_RELEASE)/targets --out $(UPSET_BENCH)/rtl-$(UPSET_RELEASE) -j $(UPSET_JOBS)

# Release 1.0, from the RTL of its release commit. Its flip targets are
# committed in tests/upset and are checked against the register record of a
# synthesis of that RTL.
RELEASE_1_0_RTL = build/release-1.0-rtl
RELEASE_1_0_REGISTERS = $(RELEASE_1_0_RTL)/synth/fec_decoder.registers.tsv

$(RELEASE_1_0_RTL)/design.json:
	rm -rf $(RELEASE_1_0_RTL)
	mkdir -p $(RELEASE_1_0_RTL)
	git archive $(RELEASE_COMMIT_1.0) rtl design.json | tar -x -C $(RELEASE_1_0_RTL)
	sed -i -e 's|"rtl/|"$(RELEASE_1_0_RTL)/rtl/|g' $@

$(RELEASE_1_0_REGISTERS): $(RELEASE_1_0_RTL)/design.json build/grade/derates.sdc tools/synth.tcl
	$(SYNTHESIZE) fec_decoder $(RELEASE_1_0_RTL)/synth $(THREADS) \
	    $$(python3 -c 'import json; print(*json.load(open("$<"))["files"])')

upset-targets: $(RELEASE_1_0_REGISTERS)
	$(PYTHON) tests/upset/gen_flip_targets.py --release 1.0 --registers $< --out tests/upset

upset-targets-check: $(RELEASE_1_0_REGISTERS)
	rm -rf $(UPSET_BENCH)/targets-check
	$(PYTHON) tests/upset/gen_flip_targets.py --release 1.0 --registers $< --out $(UPSET_BENCH)/targets-check \
	    --counts $(UPSET_BENCH)/groups-1.0.tsv
	diff tests/upset/fec_upset_targets.svh $(UPSET_BENCH)/targets-check/fec_upset_targets.svh
	diff tests/upset/fec_upset_targets.tsv $(UPSET_BENCH)/targets-check/fec_upset_targets.tsv

# Release 1.0 has no upset recovery, so this run fails; its summary is the
# input of the run record.
upset-bench-1.0: upset-targets-check
	$(PYTHON) tests/upset/run_upsets.py --simulator '$(UPSET_SIMULATOR)' --release 1.0 \
	    --design $(RELEASE_1_0_RTL)/design.json --out $(UPSET_BENCH)/rtl-1.0 -j $(UPSET_JOBS)

# The hardened groups and the upset flag on a netlist, against the model:
# make upset-bench-gates NETLIST=FILE. A netlist whose flag sits in a flip-flop
# of another name (a spare of a metal-only change) takes UPSET_REGISTER_MAP=FILE,
# a line with the flag's RTL register name and its instance, a tab between.
UPSET_MAP_OPTION = $(if $(UPSET_REGISTER_MAP),--register-map $(UPSET_REGISTER_MAP))

upset-bench-gates:
	@test -n "$(NETLIST)" || { echo "upset-bench-gates needs NETLIST=FILE"; exit 1; }
	$(PYTHON) tests/upset/run_upsets.py --simulator '$(UPSET_GATE_SIMULATOR)' --release $(UPSET_GATE_RELEASE) \
	    --netlist $(NETLIST) $(UPSET_MAP_OPTION) --out $(UPSET_BENCH)/gates -j $(UPSET_JOBS)

# Negative checks of the gate-level run: on two faulty copies of NETLIST (a
# copy renamed as if merged, a copy that never reloads the vote) the run must
# fail, with the missing copy or the disagreeing copies named, after a flip
# or, where the stuck copy already parts from the others in the run without
# flips, at its end. The target fails if either run passes or fails for
# another reason.
UPSET_NEGATIVE = $(UPSET_BENCH)/negative-gates
upset-bench-negative:
	@test -n "$(NETLIST)" || { echo "upset-bench-negative needs NETLIST=FILE"; exit 1; }
	$(PYTHON) tests/upset/negative_netlists.py --netlist $(NETLIST) --out $(UPSET_NEGATIVE)
	for case in missing_copy:'u_registers.u_answer' stuck_copy:'u_line_registers\.u_control\.copy_1\[0\].* disagree'; do \
	  name=$${case%%:*}; expect=$${case#*:}; \
	  if $(PYTHON) tests/upset/run_upsets.py --simulator '$(UPSET_GATE_SIMULATOR)' --release $(UPSET_GATE_RELEASE) \
	      --netlist $(UPSET_NEGATIVE)/$$name.v $(UPSET_MAP_OPTION) --out $(UPSET_NEGATIVE)/$$name -j $(UPSET_JOBS) > $(UPSET_NEGATIVE)/$$name.log 2>&1; then \
	    echo "upset-bench-negative: $$name passed, and must fail"; exit 1; \
	  fi; \
	  grep -h -m 3 -r -e "$$expect" $(UPSET_NEGATIVE)/$$name.log $(UPSET_NEGATIVE)/$$name || { echo "upset-bench-negative: $$name failed without naming the fault"; exit 1; }; \
	  echo "upset-bench-negative: $$name fails as it must"; \
	done
