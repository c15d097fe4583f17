# Antequera-FEC decoder: model, testbench, synthesis, layout and sign-off.
# The tool commands come from tools/tools.mk; see tools/README.rst.

SHELL := /bin/bash
.DEFAULT_GOAL := help
PYTHON ?= python3
THREADS ?= 8
SIGNOFF_CONFIG = signoff/fec_decoder.toml
# The released layout: release 1.4, the metal-only ECO of release 1.3, itself
# the metal-only ECO of release 1.2
ROUTED = $(ROUTE_BUILD)/results/sky130hd/fec_decoder/release14
RELEASE14_BUILD = $(CURDIR)/build/metal_eco14

include Makefile.synth.mk
include Makefile.layout.mk
include Makefile.units.mk
-include Makefile.signoff.mk
include Makefile.upset.mk
include Makefile.releases.mk
include Makefile.correlation.mk
include Makefile.metal_eco.mk
include Makefile.spacing.mk
include Makefile.equivalence.mk
include Makefile.crossings.mk

# The layout names its inputs by absolute path
$(CURDIR)/build/synth/fec_decoder.synth.v: build/synth/fec_decoder.synth.v ;
$(CURDIR)/build/grade/%: build/grade/derates.sdc ;

.PHONY: help model vectors bench early ci

help:
	@echo "make ci         what CI runs (make -j3 ci: three streams): the design's checks, placement of rtl/ with its checks, proof and early sign-off; the upset bench; the released layout and its checks"
	@echo "make units      unit testbenches on the RTL, with a check of their generated vectors"
	@echo "make unit-mutants  unit testbenches on RTL copies with each surviving mutant of sign-off's draw"
	@echo "make bench      sign-off's lock, design, bench, coverage and mutant checks"
	@echo "make synth      synthesized netlist in build/synth"
	@echo "make layout     floorplan to detailed placement, reports, check and picture (of a new base from rtl/)"
	@echo "make layout-check-negative  the floorplan check on a DEF with a revision tie replaced, a spare gone or untied, or the set-type spares gone, which must fail"
	@echo "make signoff    release 1.4: the 1.2 base rebuilt and checked, the metal-only ECOs of 1.3 and 1.4, GDS, views, own checks and the whole sign-off run"
	@echo "make base-gds   a new base laid out from rtl/ to GDS (not a release)"
	@echo "make handoff-check  the hand-off views read back, each in a fresh session"
	@echo "make derate-compare  which arcs of the hand-off timing views carry the grade's derates"
	@echo "make revision-ties  the eight revision tie cells of ID in the synthesized netlist"
	@echo "make reset-paths [NETLIST=F]  no flip-flop on the APB reset reaches the line domain but through a synchronizer (reset-paths-negative: its negative check)"
	@echo "make rtl-equivalence-1.1  proof that the RTL with 1.1's revision byte equals release 1.1's"
	@echo "make equivalence-final  proof that the released layout's final netlist equals rtl/ (after make release-gds)"
	@echo "make rtl-equivalence-1.2  at 55791dd: proof that rtl/ with the UPSET flag held at 0 and 1.2's revision byte equals release 1.2's"
	@echo "make mutant-proof  proof that survivor 10 of sign-off's mutant draw changes no output"
	@echo "make upset-bench    the upset testbench on the RTL (upset-bench-1.0 on release 1.0's, which fails)"
	@echo "make upset-bench-gates NETLIST=F  the upset testbench on a netlist (upset-bench-negative: its negative checks)"
	@echo "make trunk-spacing  the clock trunk's spacing on met4 and met5 in the released layout (trunk-spacing-negative: its negative check)"
	@echo "make trunk-slews    clock trunk slew and spine arrivals at ss on sign-off's extraction (after make signoff)"
	@echo "make correlation LAYOUT=DEF SIGNOFF_SPEF=F  the flow's parasitics against sign-off's at ss, judged"
	@echo "make balance-corrections  the clock balance's next corrections from the final layout, into build/ (copy to flow/ by hand)"
	@echo "make rebuild-1.0, rebuild-1.1, rebuild-1.2  an older release rebuilt from its commit under build/ and compared with its recorded digests"

# Reference model and its vectors
model:
	$(PYTHON) model/test_model.py

vectors:
	$(PYTHON) model/gen_cases.py --out tests/cases

# Testbench on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/bench

# Constraints and taps on the placed design
early: layout-place
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_PLACED_DEF) -j $(THREADS) --out build/signoff/early

# CI
# Three streams that share nothing once the grade and synthesis are made: the
# design (the RTL's checks, the reset path check on the synthesized netlist,
# the placement of a new base from rtl/ with its checks, the proof of its
# netlist and the early sign-off), the upset testbench on the RTL, and the
# released layout (release 1.2 rebuilt from its commit, the metal-only ECOs of
# 1.3 and 1.4, the final stage and GDS, and the layout's checks). make -j3 ci runs them side by side, each in
# turn within itself. The released layout keeps the thread count of its
# release runs.
CI_DESIGN = model units revision-ties reset-paths reset-paths-negative layout-place layout-check layout-check-negative \
            equivalence early unit-mutants bench
CI_RELEASE_THREADS ?= 8

.PHONY: ci-design ci-upset ci-release ci-layout-checks
ci: ci-design ci-upset ci-release

ci-design ci-upset ci-release: grade synth

ci-design:
	$(MAKE) --no-print-directory -j1 $(CI_DESIGN)

ci-upset:
	$(MAKE) --no-print-directory -j1 upset-bench

ci-release:
	$(MAKE) --no-print-directory -j1 THREADS=$(CI_RELEASE_THREADS) ROUTE_THREADS=$(CI_RELEASE_THREADS) \
	  release-gds ci-layout-checks

ci-layout-checks: release-gds
	$(MAKE) --no-print-directory $(ROUTE_CHECKS)/floorplan.txt $(ROUTE_CHECKS)/trunks.txt $(ROUTE_CHECKS)/copies.txt \
	  $(ROUTE_CHECKS)/reset_paths.txt \
	  metal-eco-compare trunk-spacing
