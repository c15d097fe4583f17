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
RELEASE_DIGESTS = runs/release-digests.txt

.PHONY: rebuild-1.0 rebuild-1.1
rebuild-1.0 rebuild-1.1: rebuild-%:
	@set -e; tree=build/release-$*; \
	if [ ! -d $$tree ]; then git worktree add --detach $$tree $(RELEASE_COMMIT_$*); fi; \
	test "$$(git -C $$tree rev-parse --short=7 HEAD)" = "$(RELEASE_COMMIT_$*)" || \
	  { echo "FAIL: $$tree is not at $(RELEASE_COMMIT_$*)"; exit 1; }; \
	mkdir -p $$tree/build; \
	$(MAKE) -C $$tree THREADS=8 LAYOUT_THREADS=8 ROUTE_THREADS=8 $(RELEASE_TARGET_$*); \
	$(PYTHON) scripts/release_digest.py --release $* --record $(RELEASE_DIGESTS) \
	  $(addprefix $$tree/,$(RELEASE_FILES_$*)) | tee build/release-$*.digests.txt; \
	test "$${PIPESTATUS[0]}" = 0
