# Older releases, rebuilt from their release commits in work trees under build/.
# make rebuild-1.0 / rebuild-1.1 check out the release commit at build/release-<r>,
# run its own flow to the final layout with the thread counts of its release run,
# and compare the final DEF, GDS and netlist with runs/release-digests.txt
# (scripts/release_digest.py; a GDS is compared with its write dates zeroed).
# No sign-off run is made here: a work tree under build/ has no lock beside it.

RELEASE_COMMIT_1.0 = fc4b617
RELEASE_TARGET_1.0 = gds
RELEASE_FILES_1.0 = $(addprefix build/route/results/sky130hd/fec_decoder/eco/6_final.,def gds v)
RELEASE_COMMIT_1.1 = eb717ce
RELEASE_TARGET_1.1 = upset-gds
RELEASE_FILES_1.1 = $(addprefix build/route/results/sky130hd/fec_decoder/upset/6_final.,def gds v)
RELEASE_COMMIT_1.2 = 6dff316
RELEASE_TARGET_1.2 = gds
RELEASE_FILES_1.2 = $(addprefix build/route/results/sky130hd/fec_decoder/eco/6_final.,def gds v)
RELEASE_DIGESTS = runs/release-digests.txt

.PHONY: rebuild-1.0 rebuild-1.1 rebuild-1.2
rebuild-1.0 rebuild-1.1 rebuild-1.2: rebuild-%:
	@set -e; tree=build/release-$*; \
	if [ ! -d $$tree ]; then git worktree add --detach $$tree $(RELEASE_COMMIT_$*); fi; \
	test "$$(git -C $$tree rev-parse --short=7 HEAD)" = "$(RELEASE_COMMIT_$*)" || \
	  { echo "FAIL: $$tree is not at $(RELEASE_COMMIT_$*)"; exit 1; }; \
	mkdir -p $$tree/build; \
	$(MAKE) -C $$tree THREADS=8 LAYOUT_THREADS=8 ROUTE_THREADS=8 $(RELEASE_TARGET_$*); \
	$(PYTHON) scripts/release_digest.py --release $* --record $(RELEASE_DIGESTS) \
	  $(addprefix $$tree/,$(RELEASE_FILES_$*)) | tee build/release-$*.digests.txt; \
	test "$${PIPESTATUS[0]}" = 0

# Release 1.2 against release 1.1, on every output
# The 1.1 RTL is the RTL of its release commit with that commit's
# eco/upset.patch applied. The 1.2 copy is rtl/ with the revision ties moved
# to 1.1's byte, 0x01; make rtl-equivalence-1.1 EQUIVALENCE_REVISION=12 leaves
# them at 1.2's and must fail. The proof runs in tools/tools.mk.
EQUIVALENCE_REVISION ?= 01
RELEASE_EQUIVALENCE_DIR = $(realpath build)/rtl_equivalence_1.1
RELEASE_1_1_RTL = $(RELEASE_EQUIVALENCE_DIR)/src-1.1
RELEASE_1_2_COPY = $(RELEASE_EQUIVALENCE_DIR)/src-1.2

.PHONY: release-1.1-rtl
release-1.1-rtl: $(RELEASE_1_1_RTL)/design.json

$(RELEASE_1_1_RTL)/design.json: Makefile.releases.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $(RELEASE_COMMIT_1.1) rtl tb design.json eco/upset.patch | tar -x -C $(@D)
	patch -s -d $(@D) -p1 --no-backup-if-mismatch < $(@D)/eco/upset.patch
	sed -i -e 's|"rtl/|"$(@D)/rtl/|g' $@

# The copy is made again on every call, so that EQUIVALENCE_REVISION always reaches it.
.PHONY: release-1.2-copy
release-1.2-copy: scripts/set_revision.py
	rm -rf $(RELEASE_1_2_COPY)
	mkdir -p $(RELEASE_1_2_COPY)
	cp -r rtl design.json $(RELEASE_1_2_COPY)/
	sed -i -e 's|"rtl/|"$(RELEASE_1_2_COPY)/rtl/|g' $(RELEASE_1_2_COPY)/design.json
	$(PYTHON) scripts/set_revision.py --file $(RELEASE_1_2_COPY)/rtl/fec_apb_registers.sv --revision $(EQUIVALENCE_REVISION)

design_files = $$(python3 -c 'import json; print(*json.load(open("$(1)"))["files"])')

# The 1.2 copy's netlist, with the stage files that guide the proof
.PHONY: release-1.2-copy-synth
release-1.2-copy-synth: release-1.2-copy build/grade/derates.sdc
	$(SYNTHESIZE) fec_decoder $(RELEASE_EQUIVALENCE_DIR)/synth $(THREADS) \
	    $(call design_files,$(RELEASE_1_2_COPY)/design.json) > $(RELEASE_EQUIVALENCE_DIR)/synth.log 2>&1 || \
	    { tail -20 $(RELEASE_EQUIVALENCE_DIR)/synth.log; exit 1; }
