# Reset paths from the APB domain into the line domain
# No flip-flop that rst_apb_n clears may reach a line-domain flip-flop, clock
# gate enable or memory input through logic alone, except at the first stage
# of a synchronizer. make reset-paths NETLIST=FILE checks another netlist,
# such as a final one.

RESET_PATHS_NETLIST = $(or $(NETLIST),$(SYNTH_NETLIST))
RESET_PATHS_REPORTS = build/reset_paths
RESET_PATHS_LIBERTY = $(SLOW_LIB) build/grade/$(SRAM)_TT_1p8V_25C.lib
RESET_PATHS = $(PYTHON) scripts/check_reset_paths.py $(addprefix --liberty ,$(RESET_PATHS_LIBERTY))

.PHONY: reset-paths reset-paths-negative

# The report is named after the netlist and its folder (synth-fec_decoder.synth.txt,
# release13-6_final.txt).
RESET_PATHS_REPORT = $(RESET_PATHS_REPORTS)/$(notdir $(patsubst %/,%,$(dir $(RESET_PATHS_NETLIST))))-$(basename $(notdir $(RESET_PATHS_NETLIST))).txt

reset-paths: $(RESET_PATHS_NETLIST) build/grade/derates.sdc
	mkdir -p $(RESET_PATHS_REPORTS)
	$(RESET_PATHS) --netlist $(RESET_PATHS_NETLIST) --out $(RESET_PATHS_REPORT)

# Negative check
# Two damaged copies of the netlist: in one, a request field flip-flop is back
# on the APB reset net, and the check must fail and name that flip-flop alone,
# with the counters' clock gate enables among its endpoints; in the other its
# clock passes an AND gate, and the check must stop unread. The copies come
# from the netlist at hand, so this needs no older release rebuilt.
RESET_PATHS_NEGATIVE = $(RESET_PATHS_REPORTS)/negative
RESET_PATHS_FAULT = ^u_registers\.u_request_fields\.\S*copy_1\[2\] +u_line_registers\.gen_counter\[0\]\.u_gate\.u_cell +GATE +clock gate enable$$

reset-paths-negative: $(RESET_PATHS_NETLIST) build/grade/derates.sdc tests/reset_paths/damage_netlist.py
	mkdir -p $(RESET_PATHS_NEGATIVE)
	for damage in reset clock; do \
	  $(PYTHON) tests/reset_paths/damage_netlist.py --netlist $(RESET_PATHS_NETLIST) --damage $$damage \
	    --out $(RESET_PATHS_NEGATIVE)/$$damage.v || exit 1; \
	done
	status=0; $(RESET_PATHS) --netlist $(RESET_PATHS_NEGATIVE)/reset.v --out $(RESET_PATHS_NEGATIVE)/reset.txt \
	  > /dev/null || status=$$?; \
	test $$status -eq 1 || { echo "reset-paths-negative: a field flip-flop on the APB reset gave exit $$status, not FAIL"; exit 1; }
	grep -Eq '$(RESET_PATHS_FAULT)' $(RESET_PATHS_NEGATIVE)/reset.txt || \
	  { echo "reset-paths-negative: the report does not name the field flip-flop's path to a counter's clock gate"; exit 1; }
	grep -Eq '^source registers +1$$' $(RESET_PATHS_NEGATIVE)/reset.txt || \
	  { echo "reset-paths-negative: the report names more than the damaged flip-flop"; exit 1; }
	status=0; $(RESET_PATHS) --netlist $(RESET_PATHS_NEGATIVE)/clock.v --out $(RESET_PATHS_NEGATIVE)/clock.txt \
	  > /dev/null || status=$$?; \
	test $$status -eq 2 || { echo "reset-paths-negative: a clock through an AND gate gave exit $$status, not 2"; exit 1; }
	rm -f $(RESET_PATHS_NEGATIVE)/*.v
	@echo "reset-paths-negative: the damaged field flip-flop fails with its path named, and the gated clock stops the check"
