# Releases 1.3 and 1.4: metal-only ECOs of the routed release 1.2
# The base is release 1.2's own build, made in a work tree of its release
# commit (make rebuild-1.2) and checked against its recorded digests. The
# patch (eco/upset_patch.sv) is synthesized onto the spare cells' functions,
# scripts/eco_spares.py maps its gates onto spares in reach and writes the
# edits, and four sessions change the base: the named trunk nets mended on
# met4 and met5, the pin edits on the database, the route of the touched nets
# in a scratch session that holds every other net's wiring, and the new
# wiring joined into the edited database. Fill, placement and every other
# wire are the base's. A flow change made here for
# a later base does not reach this ECO, since the base comes from its commit.

BASE_RELEASE = 1.2
BASE_TREE = build/release-$(BASE_RELEASE)
BASE_LAYOUT = $(CURDIR)/$(BASE_TREE)/build/route/results/sky130hd/fec_decoder/eco
BASE_CHECKED = build/release-$(BASE_RELEASE).digests.txt
METAL_ECO_BUILD = $(CURDIR)/build/metal_eco
METAL_ECO_WORK = $(METAL_ECO_BUILD)/work
METAL_ECO_CHECKS = $(METAL_ECO_BUILD)/checks
METAL_ECO_VARIANT = release13
RELEASE13 = $(ROUTE_BUILD)/results/sky130hd/fec_decoder/$(METAL_ECO_VARIANT)
# The flow's final stage reads the floorplan settings of the base.
METAL_ECO_FLOW = $(ROUTE_FLOW) FLOW_VARIANT=$(METAL_ECO_VARIANT) LAYOUT_BUILD=$(CURDIR)/$(BASE_TREE)/build/flow
METAL_ECO_PATCH = eco/upset_patch.sv
METAL_ECO_CELLS = eco/upset_patch_cells.txt
METAL_ECO_BINDING = eco/upset_binding.txt
METAL_ECO_DOMAINS = line=upset_agree+upset_flag_line
METAL_ECO_FIXED_EDITS = eco/revision_edits.tcl eco/spacing_edits.tcl
# The rewired nets are routed on met1 to met3 (with li1 and the vias between
# them at the pins); via3, met4, via4 and met5, where the clock trunk and the
# supply straps lie, are frozen for every net but the named trunk nets below.
# Change both together with the configuration's layers.
METAL_ECO_LAYERS ?= met1-met3
METAL_ECO_FROZEN_LAYERS ?= via3 met4 via4 met5

# Trunk mend
# The named trunk nets are edited on the base before the rewire, so the
# rewired nets route around the mended trunk. Their via pads move off the
# track beside a strap or an SRAM's met4 obstruction, a met5 end facing
# another trunk wire is pulled back, and pieces that the base's router
# narrowed away from the pins take the trunk rule again. These nets alone
# may change on the frozen layers; the comparison below holds every other
# trunk and strap shape there.
METAL_ECO_TRUNK_NETS = eco/trunk_nets.txt
METAL_ECO_TRUNK_EDITS = eco/trunk_mend.tcl

# Release 1.4: a second metal-only ECO, on the final layout of release 1.3
# The patch (eco/handshake_patch.sv) holds the APB side's launches until its
# view of the line reset comes from samples, and the fixed edits take the
# request fields off the APB domain's reset and set the revision to 0x14.
RELEASE14_WORK = $(RELEASE14_BUILD)/work
RELEASE14_PATCH = eco/handshake_patch.sv
RELEASE14_CELLS = eco/handshake_patch_cells.txt
RELEASE14_BINDING = eco/handshake_binding.txt
RELEASE14_DOMAINS = apb=line_view_apb
RELEASE14_FIXED_EDITS = eco/handshake_edits.tcl
# The fixed edits put this tie to use: it drives the request fields' reset pins.
RELEASE14_FIXED_USED = spare_registers_0_tie
RELEASE14_FLOW = $(ROUTE_FLOW) FLOW_VARIANT=release14 LAYOUT_BUILD=$(CURDIR)/$(BASE_TREE)/build/flow

# The released ECO, which the comparisons below judge: its start, its work
# folder with the touched nets, and the nets that may change on frozen layers
RELEASE_ECO_START = $(RELEASE13)
RELEASE_ECO_WORK = $(RELEASE14_WORK)
RELEASE_ECO_MENDED =
RELEASE_ECO_LOWERED = eco/lowered_nets_1.4.txt

.PHONY: base metal-eco-patch metal-eco-edits metal-eco release13-gds metal-eco-compare metal-eco-compare-negative metal-eco-checks

# The base, rebuilt and compared with release 1.2's digests
base: $(BASE_CHECKED)

$(BASE_CHECKED): Makefile.releases.mk $(RELEASE_DIGESTS)
	$(MAKE) --no-print-directory rebuild-$(BASE_RELEASE)
	test -f $@

# The patch, one module at a time, each on the functions of its spares
metal-eco-patch: $(METAL_ECO_BUILD)/patch.v

$(METAL_ECO_BUILD)/patch.v: $(METAL_ECO_PATCH) $(METAL_ECO_CELLS) tools/synth_patch.tcl
	mkdir -p $(METAL_ECO_BUILD)/patch
	rm -f $@.part
	grep -v '^\s*\(#\|$$\)' $(METAL_ECO_CELLS) | while read module cells; do \
	  $(SYNTHESIZE_PATCH) $$module $(METAL_ECO_BUILD)/patch/$$module.v $(METAL_ECO_PATCH) $$cells \
	    > $(METAL_ECO_BUILD)/patch/$$module.log 2>&1 || { tail -20 $(METAL_ECO_BUILD)/patch/$$module.log; exit 1; }; \
	  cat $(METAL_ECO_BUILD)/patch/$$module.v >> $@.part; \
	done
	mv $@.part $@

# Spares for the patch's gates, and the edits
metal-eco-edits: $(METAL_ECO_BUILD)/edits.tcl

$(METAL_ECO_BUILD)/edits.tcl: $(METAL_ECO_BUILD)/patch.v $(METAL_ECO_BINDING) $(METAL_ECO_FIXED_EDITS) scripts/eco_spares.py $(BASE_CHECKED)
	$(PYTHON) scripts/eco_spares.py --def $(BASE_LAYOUT)/6_final.def --patch $< --binding $(METAL_ECO_BINDING) \
	  $(foreach domain,$(METAL_ECO_DOMAINS),--domain $(domain)) --edits $@.spares --record $(METAL_ECO_BUILD)/spares.txt \
	  --map $(METAL_ECO_BUILD)/registers.tsv --used $(METAL_ECO_BUILD)/used.txt
	cat $@.spares $(METAL_ECO_FIXED_EDITS) > $@
	rm $@.spares

METAL_ECO_SESSION = FLOW_DIR=$(CURDIR)/flow \
  METAL_ECO_LEFS='$(TECH_LEFS)' METAL_ECO_LAYERS=$(METAL_ECO_LAYERS) METAL_ECO_ROUTE_HOOK=$(METAL_ECO_ROUTE_HOOK)
METAL_ECO_SCRIPTS = flow/metal_eco_trunk.tcl flow/metal_eco_edit.tcl flow/metal_eco_route.tcl flow/metal_eco_join.tcl \
                    flow/wire_record.tcl $(METAL_ECO_ROUTE_HOOK) $(METAL_ECO_TRUNK_NETS) $(METAL_ECO_TRUNK_EDITS)

# Each session is timed into times.txt, and its log's end shown if it fails.
# The third argument is the work folder.
define metal_eco_session
TIMEFORMAT='$(1) %R s'; { time env $(METAL_ECO_SESSION) METAL_ECO_WORK=$(3) $(2) $(OPENROAD_EXE) -threads $(ROUTE_THREADS) -log $(3)/$(1).log \
  -exit flow/metal_eco_$(1).tcl > /dev/null 2>&1; } 2>> $(3)/times.txt || \
  { tail -20 $(3)/$(1).log; exit 1; }
endef

metal-eco: $(RELEASE13)/6_1_fill.odb

# The base's DEF is kept as it was released, for sign-off's frozen check and
# the comparison below.
$(RELEASE13)/6_1_fill.odb: $(BASE_CHECKED) $(METAL_ECO_BUILD)/edits.tcl $(METAL_ECO_SCRIPTS) \
                          build/grade/derates.sdc
	rm -rf $(METAL_ECO_WORK)
	mkdir -p $(METAL_ECO_WORK) $(RELEASE13)
	cp $(BASE_LAYOUT)/6_final.def $(METAL_ECO_WORK)/start.def
	$(call metal_eco_session,trunk,METAL_ECO_DB_IN=$(BASE_LAYOUT)/6_final.odb \
	  METAL_ECO_TRUNK_NETS=$(CURDIR)/$(METAL_ECO_TRUNK_NETS) METAL_ECO_TRUNK_EDITS=$(CURDIR)/$(METAL_ECO_TRUNK_EDITS),$(METAL_ECO_WORK))
	$(call metal_eco_session,edit,METAL_ECO_DB_IN=$(METAL_ECO_WORK)/trunk.odb METAL_ECO_EDITS=$(METAL_ECO_BUILD)/edits.tcl,$(METAL_ECO_WORK))
	$(call metal_eco_session,route,,$(METAL_ECO_WORK))
	$(call metal_eco_session,join,METAL_ECO_DB_OUT=$@,$(METAL_ECO_WORK))
	grep -h "^metal_eco:" $(METAL_ECO_WORK)/trunk.log $(METAL_ECO_WORK)/edit.log $(METAL_ECO_WORK)/route.log \
	  $(METAL_ECO_WORK)/join.log
	cat $(METAL_ECO_WORK)/times.txt
	for stage in 5_route 6_1_fill; do cp $(BASE_LAYOUT)/6_final.sdc $(RELEASE13)/$$stage.sdc; done

# DEF, final netlist and parasitics from the flow's final stage, then the
# GDS as for a base
release13-gds: $(RELEASE13)/6_final.gds

$(RELEASE13)/6_final.def $(RELEASE13)/6_final.v &: $(RELEASE13)/6_1_fill.odb flow/finish.tcl
	$(METAL_ECO_FLOW) do-6_final.sdc do-6_report
	test -f $(RELEASE13)/6_final.def

$(RELEASE13)/6_final.gds: $(RELEASE13)/6_final.def flow/gds_pins.py
	$(METAL_ECO_FLOW) do-klayout_tech do-klayout do-klayout_wrap do-gds-merged
	$(PYTHON_EXE) flow/gds_pins.py --in $(RELEASE13)/6_1_merged.gds --out $@

# Only the touched and the mended nets differ from the released ECO's start,
# and no wiring of a touched net on a frozen layer. The negative check damages five copies of
# the result: a wire of another net moved by one track, a met4 wire added to a
# touched net, a cell moved by one site, a met4 wire of a trunk net that is
# not mended moved by one track, and a met4 supply strap moved by one track;
# the comparison must fail on each.
metal-eco-compare: $(METAL_ECO_CHECKS)/compare.txt

$(METAL_ECO_CHECKS)/compare.txt: $(ROUTED)/6_final.def scripts/compare_def.py $(RELEASE_ECO_LOWERED)
	mkdir -p $(@D)
	$(PYTHON) scripts/compare_def.py --start $(RELEASE_ECO_WORK)/start.def --final $< \
	  --nets $(RELEASE_ECO_WORK)/touched.txt $(RELEASE_ECO_MENDED) --lowered $(RELEASE_ECO_LOWERED) --frozen-layers $(METAL_ECO_FROZEN_LAYERS) \
	  --lef $(firstword $(TECH_LEFS)) > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@
	cat $@

metal-eco-compare-negative: $(ROUTED)/6_final.def scripts/compare_def.py tests/metal_eco/damage_def.py
	mkdir -p $(METAL_ECO_CHECKS)/negative
	for damage in other_net frozen_layer cell_moved other_trunk strap; do \
	  result=$(METAL_ECO_CHECKS)/negative/$$damage; \
	  $(PYTHON) tests/metal_eco/damage_def.py --def $< --damage $$damage --nets $(RELEASE_ECO_WORK)/touched.txt \
	    $(RELEASE_ECO_MENDED) --out $$result.def > $$result.txt || exit 1; \
	  if $(PYTHON) scripts/compare_def.py --start $(RELEASE_ECO_WORK)/start.def --final $$result.def \
	       --nets $(RELEASE_ECO_WORK)/touched.txt $(RELEASE_ECO_MENDED) --lowered $(RELEASE_ECO_LOWERED) --frozen-layers $(METAL_ECO_FROZEN_LAYERS) \
	       --lef $(firstword $(TECH_LEFS)) >> $$result.txt; then \
	    echo "metal-eco-compare-negative: $$damage passed the comparison"; exit 1; \
	  fi; \
	  name=$$(sed -n 's/^damage: [a-z_]* //p' $$result.txt); \
	  grep -F "FAULT" $$result.txt | grep -q -F -- "$$name" || \
	    { echo "metal-eco-compare-negative: $$damage failed without naming $$name"; exit 1; }; \
	  echo "metal-eco-compare-negative: $$damage of $$name fails as it must"; \
	  grep "^FAULT" $$result.txt; \
	  rm $$result.def; \
	done

# The masks that change: the ECO's GDS against the base's, layer by layer.
# Every front-end layer (wells, diffusion, tap, implants, poly, licon1, npc
# and the like) and every marker layer must be identical. li1 and mcon go
# with the metal stack, because every cell pin is on li1; GDS_ALLOWED_LAYERS
# names the metal and via layers that may change, and left empty allows all
# of them. via3, met4, via4 and met5 change with the mended trunk nets and the
# two nets routed again below met4 alone, which
# the DEF comparison above holds, since a mask has no nets. Label, pin and
# text layers are reported on their own.

GDS_BASE ?= $(RELEASE_ECO_START)/6_final.gds
GDS_ECO ?= $(ROUTED)/6_final.gds
GDS_COMPARE_OUT ?= $(METAL_ECO_CHECKS)/gds
GDS_ALLOWED_LAYERS ?= li1 mcon met1 via met2 via2 met3 via3 met4 via4 met5
GDS_COMPARE_THREADS ?= 4
GDS_COMPARE = $(PYTHON_EXE) scripts/compare_gds_layers.py --base $(GDS_BASE) --threads $(GDS_COMPARE_THREADS) \
  $(if $(strip $(GDS_ALLOWED_LAYERS)),--allowed-layers $(GDS_ALLOWED_LAYERS))

.PHONY: gds-compare gds-compare-negative

gds-compare: $(GDS_COMPARE_OUT)/compare.txt

$(GDS_COMPARE_OUT)/compare.txt: $(GDS_BASE) $(GDS_ECO) scripts/compare_gds_layers.py
	mkdir -p $(@D)
	$(GDS_COMPARE) --eco $(GDS_ECO) > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@
	cat $@

# Negative check on damaged copies of the ECO's GDS: a poly shape and a
# licon1 shape moved by 0.2 um, once in a single placed cell and once in
# the cell's own definition. Each copy must fail, and every fault must name
# the damaged layer.
GDS_NEGATIVE_LAYERS ?= poly licon1
GDS_NEGATIVE_SCOPES ?= instance cell

gds-compare-negative: $(GDS_BASE) $(GDS_ECO) scripts/compare_gds_layers.py tests/metal_eco/damage_gds.py
	mkdir -p $(GDS_COMPARE_OUT)/negative
	for layer in $(GDS_NEGATIVE_LAYERS); do for scope in $(GDS_NEGATIVE_SCOPES); do \
	  result=$(GDS_COMPARE_OUT)/negative/$${layer}_$$scope; \
	  $(PYTHON_EXE) tests/metal_eco/damage_gds.py --gds $(GDS_ECO) --layer $$layer --scope $$scope \
	    --out $$result.gds > $$result.txt || { cat $$result.txt; exit 1; }; \
	  if $(GDS_COMPARE) --eco $$result.gds >> $$result.txt; then \
	    echo "gds-compare-negative: $$layer moved ($$scope) passed the comparison"; exit 1; \
	  fi; \
	  name=$$(sed -n 's|^damage: \([a-z0-9]*\) \([0-9]*/[0-9]*\) .*|\2 \1.|p' $$result.txt); \
	  test -n "$$name" || { echo "gds-compare-negative: no damage line in $$result.txt"; exit 1; }; \
	  grep -q -F "FAULT $$name" $$result.txt || \
	    { echo "gds-compare-negative: $$layer moved ($$scope) failed without naming $$name"; exit 1; }; \
	  if grep "^FAULT" $$result.txt | grep -v -q -F "FAULT $$name"; then \
	    echo "gds-compare-negative: $$layer moved ($$scope) failed on another layer too"; exit 1; \
	  fi; \
	  echo "gds-compare-negative: $$layer moved ($$scope) fails as it must"; \
	  grep -e "^damage" -e "^FAULT" -e "^time" $$result.txt; \
	  rm $$result.gds; \
	done; done

# The ECO's own checks beside sign-off's
metal-eco-checks: metal-eco-compare metal-eco-compare-negative gds-compare gds-compare-negative trunk-spacing trunk-spacing-negative

# Release 1.4
# The patch, the spares in reach of the APB side's handshake registers and the
# edits, on the final DEF of release 1.3. The spares that 1.3 put to use are
# wired, so the binding's clusters hold none of them.
$(RELEASE14_BUILD)/patch.v: $(RELEASE14_PATCH) $(RELEASE14_CELLS) tools/synth_patch.tcl
	mkdir -p $(RELEASE14_BUILD)/patch
	rm -f $@.part
	grep -v '^\s*\(#\|$$\)' $(RELEASE14_CELLS) | while read module cells; do \
	  $(SYNTHESIZE_PATCH) $$module $(RELEASE14_BUILD)/patch/$$module.v $(RELEASE14_PATCH) $$cells \
	    > $(RELEASE14_BUILD)/patch/$$module.log 2>&1 || { tail -20 $(RELEASE14_BUILD)/patch/$$module.log; exit 1; }; \
	  cat $(RELEASE14_BUILD)/patch/$$module.v >> $@.part; \
	done
	mv $@.part $@

$(RELEASE14_BUILD)/edits.tcl: $(RELEASE14_BUILD)/patch.v $(RELEASE14_BINDING) $(RELEASE14_FIXED_EDITS) scripts/eco_spares.py \
                              $(RELEASE13)/6_final.def
	$(PYTHON) scripts/eco_spares.py --def $(RELEASE13)/6_final.def --patch $< --binding $(RELEASE14_BINDING) \
	  $(foreach domain,$(RELEASE14_DOMAINS),--domain $(domain)) --edits $@.spares --record $(RELEASE14_BUILD)/spares.txt \
	  --map $(RELEASE14_BUILD)/registers.tsv --used $(RELEASE14_BUILD)/used.txt
	cat $@.spares $(RELEASE14_FIXED_EDITS) > $@
	rm $@.spares

# Spares and registers that both ECOs put to use, for the floorplan check and
# the upset testbench on the final netlist
$(RELEASE14_BUILD)/used_all.txt $(RELEASE14_BUILD)/registers_all.tsv &: $(RELEASE14_BUILD)/edits.tcl $(METAL_ECO_BUILD)/edits.tcl Makefile.metal_eco.mk
	{ cat $(METAL_ECO_BUILD)/used.txt $(RELEASE14_BUILD)/used.txt; printf '%s\n' $(RELEASE14_FIXED_USED); } > $(RELEASE14_BUILD)/used_all.txt
	cat $(METAL_ECO_BUILD)/registers.tsv $(RELEASE14_BUILD)/registers.tsv > $(RELEASE14_BUILD)/registers_all.tsv

# Pin edits on 1.3's final database, the route of the touched nets and the join
metal-eco-1.4: $(ROUTED)/6_1_fill.odb

$(ROUTED)/6_1_fill.odb: $(RELEASE13)/6_final.def $(RELEASE14_BUILD)/edits.tcl $(METAL_ECO_SCRIPTS)
	rm -rf $(RELEASE14_WORK)
	mkdir -p $(RELEASE14_WORK) $(ROUTED)
	cp $(RELEASE13)/6_final.def $(RELEASE14_WORK)/start.def
	$(call metal_eco_session,edit,METAL_ECO_DB_IN=$(RELEASE13)/6_final.odb METAL_ECO_EDITS=$(RELEASE14_BUILD)/edits.tcl,$(RELEASE14_WORK))
	$(call metal_eco_session,route,,$(RELEASE14_WORK))
	$(call metal_eco_session,join,METAL_ECO_DB_OUT=$@,$(RELEASE14_WORK))
	grep -h "^metal_eco:" $(RELEASE14_WORK)/edit.log $(RELEASE14_WORK)/route.log $(RELEASE14_WORK)/join.log
	cat $(RELEASE14_WORK)/times.txt
	for stage in 5_route 6_1_fill; do cp $(RELEASE13)/6_final.sdc $(ROUTED)/$$stage.sdc; done

release-gds: $(ROUTED)/6_final.gds

$(ROUTED)/6_final.def $(ROUTED)/6_final.v &: $(ROUTED)/6_1_fill.odb flow/finish.tcl
	$(RELEASE14_FLOW) do-6_final.sdc do-6_report
	test -f $(ROUTED)/6_final.def

$(ROUTED)/6_final.gds: $(ROUTED)/6_final.def flow/gds_pins.py
	$(RELEASE14_FLOW) do-klayout_tech do-klayout do-klayout_wrap do-gds-merged
	$(PYTHON_EXE) flow/gds_pins.py --in $(ROUTED)/6_1_merged.gds --out $@

.PHONY: metal-eco-1.4 release-gds
