# Equivalence sources of the released layout and of release 1.3 (the proofs
# run in tools/tools.mk)

# The released layout's final netlist, for its proof against rtl/
# The netlist comes from the final DEF without the scan outputs, as for a
# placed base. Its registers keep the 1.2 base's names except those of the
# ECOs, which sit on spare cells, so the proof pairs no register by name.
FINAL_EQUIVALENCE_DIR = $(realpath build)/equivalence_final
FINAL_NETLIST = $(FINAL_EQUIVALENCE_DIR)/in/netlist.v
FINAL_STAGES = $(BASE_TREE)/build/synth/stages

.PHONY: final-netlist
final-netlist: $(FINAL_NETLIST)

$(FINAL_NETLIST): $(ROUTED)/6_final.def scripts/equivalence_netlist.tcl build/grade/$(SRAM).lef
	mkdir -p $(@D)
	DEF_FILE=$(ROUTED)/6_final.def NETLIST_FILE=$@ SRAM_LEF=build/grade/$(SRAM).lef \
	    $(OPENROAD_EXE) -no_init -exit -threads $(THREADS) scripts/equivalence_netlist.tcl

# Release 1.3 against release 1.2, on every output
# This proof holds for rtl/ as of release 1.3 (55791dd); the 1.4 RTL changes
# the handshake and is no longer equal to 1.2 with the flag held. The 1.2 RTL
# is that of its release commit. The 1.3 copy is rtl/ with the
# line side's UPSET flag held at 0 (scripts/hold_upset.py) and the revision
# ties at 1.2's byte, 0x12. Either FLAG_EQUIVALENCE_REVISION=13 or
# UPSET_FLAG=live makes a copy that differs from 1.2 in what it is built
# from; the first must fail the proof against 1.2.
FLAG_EQUIVALENCE_REVISION ?= 12
UPSET_FLAG ?= held
FLAG_EQUIVALENCE_DIR = $(realpath build)/rtl_equivalence_1.2
RELEASE_1_2_RTL = $(FLAG_EQUIVALENCE_DIR)/src-1.2
RELEASE_1_3_COPY = $(FLAG_EQUIVALENCE_DIR)/src-1.3

.PHONY: release-1.2-rtl release-1.3-copy release-1.3-copy-synth
release-1.2-rtl: $(RELEASE_1_2_RTL)/design.json

$(RELEASE_1_2_RTL)/design.json: Makefile.equivalence.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $(RELEASE_COMMIT_1.2) rtl design.json | tar -x -C $(@D)
	sed -i -e 's|"rtl/|"$(@D)/rtl/|g' $@

# The copy is made again on every call, so that both settings always reach it.
release-1.3-copy: scripts/set_revision.py scripts/hold_upset.py
	case "$(UPSET_FLAG)" in held|live) ;; *) echo "UPSET_FLAG is held or live, not $(UPSET_FLAG)"; exit 1;; esac
	rm -rf $(RELEASE_1_3_COPY)
	mkdir -p $(RELEASE_1_3_COPY)
	cp -r rtl design.json $(RELEASE_1_3_COPY)/
	sed -i -e 's|"rtl/|"$(RELEASE_1_3_COPY)/rtl/|g' $(RELEASE_1_3_COPY)/design.json
	$(PYTHON) scripts/set_revision.py --file $(RELEASE_1_3_COPY)/rtl/fec_apb_registers.sv --revision $(FLAG_EQUIVALENCE_REVISION)
	if [ "$(UPSET_FLAG)" = held ]; then \
	  $(PYTHON) scripts/hold_upset.py --file $(RELEASE_1_3_COPY)/rtl/fec_line_registers.sv; \
	else \
	  echo "release-1.3-copy: the UPSET flag is left live"; \
	fi

# The copy's netlist, with the stage files that guide the proof
release-1.3-copy-synth: release-1.3-copy build/grade/derates.sdc
	$(SYNTHESIZE) fec_decoder $(FLAG_EQUIVALENCE_DIR)/synth $(THREADS) \
	    $(call design_files,$(RELEASE_1_3_COPY)/design.json) > $(FLAG_EQUIVALENCE_DIR)/synth.log 2>&1 || \
	    { tail -20 $(FLAG_EQUIVALENCE_DIR)/synth.log; exit 1; }
