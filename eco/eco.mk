# Functional ECO of release 1.2 on the routed database of release 1.1

ECO_BUILD ?= build/eco
ECO_SOURCE ?= $(ECO_BUILD)/source
ECO_BASE ?= build/flow
ECO_DESIGN ?= designs/demod_eco.json
ECO_THREADS ?= 8
ECO_FROZEN = signoff/demod_eco_frozen.toml

ECO_RTL_FILES = $(if $(wildcard $(ECO_DESIGN)),$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))"))
ECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach master,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)
ECO_ENV = ECO_OUT=$(ECO_BUILD) ECO_BASE=$(ECO_BASE) ECO_CONES=$(ECO_BUILD)/cones.tcl \
  ECO_THREADS=$(ECO_THREADS) FLOW_OUT=$(ECO_BUILD)
ECO_FLOW_FILES = flow/libraries.tcl flow/corners.tcl flow/settings.tcl flow/supplies.tcl flow/wire_rc.tcl
ECO_LISTS = $(ECO_BUILD)/cones.json $(ECO_BUILD)/patch_cells.tsv $(ECO_BUILD)/scan_clock_reset_cells.tsv \
  $(ECO_BUILD)/route_cells.tsv $(ECO_BUILD)/route_nets.txt

.PHONY: eco eco-source eco-synth eco-compare eco-patch eco-place eco-scan eco-route eco-final eco-gds \
  eco-frozen eco-check-frozen eco-checks eco-pictures
eco: $(ECO_BUILD)/final.gds eco-check-frozen eco-pictures

# The checks below run the release's rules on this build folder, whose file
# rules are then left out so that the two never meet.
ifndef ECO_AS_RELEASE

# Patched source folder from the release's files and the ECO's patches
# The copy is made again only when a patch or a copied file changes.
ECO_PATCHES = eco/model.patch eco/rtl.patch eco/tb.patch
ECO_SOURCE_DIRS = rtl tb model tests

$(STAMPS)/eco_source.sha: FORCE
	$(call content_stamp,$(ECO_PATCHES) $(shell git ls-files $(ECO_SOURCE_DIRS) 2>/dev/null || find $(ECO_SOURCE_DIRS) -type f))

eco-source: $(ECO_SOURCE)/applied
$(ECO_SOURCE)/applied: $(STAMPS)/eco_source.sha
	rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_SOURCE_DIRS) $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco source: $$patch"; \
	  patch -p1 -s --forward -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	@find $(ECO_SOURCE) -name '*.orig' -delete
	@touch $@

$(ECO_RTL_FILES): $(ECO_SOURCE)/applied

# Synthesis of the patched RTL with the release's script, constraints and threads
eco-synth: $(ECO_BUILD)/synth/demod.v
$(ECO_BUILD)/synth/demod.v: $(ECO_RTL_FILES) $(ECO_DESIGN) constraints/demod_func.sdc tools/synth.tcl
	@test -n "$(ECO_RTL_FILES)" || { echo "eco synth: no RTL file list in $(ECO_DESIGN)"; exit 1; }
	@mkdir -p $(@D)
	DESIGN_TOP=demod SYNTH_OUT=$(@D) SYNTH_THREADS=4 SYNTH_SDC=constraints/demod_func.sdc \
	  RTL_FILES="$(ECO_RTL_FILES)" $(SYNTHESIZE) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/synth.log | sed 's/^/eco synth: /'

# Changed and new registers against the frozen netlist, with their cones
eco-compare: $(ECO_BUILD)/cones.json
$(ECO_BUILD)/cones.json: $(ECO_BUILD)/synth/demod.v $(ECO_BASE)/synth/demod.v eco/compare.py
	$(PYTHON) eco/compare.py --old $(ECO_BASE)/synth/demod.v --new $(ECO_BUILD)/synth/demod.v \
	  --liberty $(ECO_LIBERTY) --work $(ECO_BUILD)/compare --out $@ > $(ECO_BUILD)/compare.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/compare.log; exit 1; }
	@grep -E '^eco compare: [0-9]' $(ECO_BUILD)/compare.log

# Database patch, placement, scan, clock and reset leaves, routing and the final views
eco-patch: $(ECO_BUILD)/eco_1_patch.odb
$(ECO_BUILD)/eco_1_patch.odb $(ECO_BUILD)/patch_cells.tsv: $(ECO_BUILD)/cones.json $(ECO_BASE)/9_final.odb eco/patch.tcl $(ECO_FLOW_FILES)
	$(ECO_ENV) $(LAYOUT) eco/patch.tcl > $(ECO_BUILD)/patch.log 2>&1 || { tail -20 $(ECO_BUILD)/patch.log; exit 1; }
	@grep '^eco patch:' $(ECO_BUILD)/patch.log

eco-place: $(ECO_BUILD)/eco_2_place.odb
$(ECO_BUILD)/eco_2_place.odb: $(ECO_BUILD)/eco_1_patch.odb eco/place.tcl
	$(ECO_ENV) $(LAYOUT) eco/place.tcl > $(ECO_BUILD)/place.log 2>&1 || { tail -20 $(ECO_BUILD)/place.log; exit 1; }
	@grep '^eco place:' $(ECO_BUILD)/place.log

eco-scan: $(ECO_BUILD)/eco_3_scan_clock_reset.odb
$(ECO_BUILD)/eco_3_scan_clock_reset.odb $(ECO_BUILD)/scan_clock_reset_cells.tsv: $(ECO_BUILD)/eco_2_place.odb eco/scan_clock_reset.tcl
	$(ECO_ENV) $(LAYOUT) eco/scan_clock_reset.tcl > $(ECO_BUILD)/scan_clock_reset.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/scan_clock_reset.log; exit 1; }
	@grep '^eco scan clock reset:' $(ECO_BUILD)/scan_clock_reset.log | grep -v ' after '

eco-route: $(ECO_BUILD)/eco_4_route.odb
$(ECO_BUILD)/eco_4_route.odb $(ECO_BUILD)/route_cells.tsv $(ECO_BUILD)/route_nets.txt: $(ECO_BUILD)/eco_3_scan_clock_reset.odb eco/route.tcl constraints/demod_func.sdc constraints/demod_shift.sdc
	$(ECO_ENV) $(LAYOUT) eco/route.tcl > $(ECO_BUILD)/route.log 2>&1 || { tail -20 $(ECO_BUILD)/route.log; exit 1; }
	@grep '^eco route:' $(ECO_BUILD)/route.log

eco-final: $(ECO_BUILD)/9_final.def
$(ECO_BUILD)/9_final.def: $(ECO_BUILD)/eco_4_route.odb eco/finish.tcl
	$(ECO_ENV) $(LAYOUT) eco/finish.tcl > $(ECO_BUILD)/finish.log 2>&1 || { tail -20 $(ECO_BUILD)/finish.log; exit 1; }
	@grep '^eco finish:' $(ECO_BUILD)/finish.log

eco-gds: $(ECO_BUILD)/final.gds
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/9_final.def flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py --def $(ECO_BUILD)/9_final.def --top demod --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(LAYOUT_LEFS) \
	  --gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	    $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(master).gds) \
	  --out $@

# Pictures of each saved step with the new cells highlighted, and of the
# routed layout as the release draws it
ECO_STEPS = eco_1_patch eco_2_place eco_3_scan_clock_reset 9_final
ECO_PICTURES = $(foreach step,$(ECO_STEPS),$(ECO_BUILD)/pictures/$(step)_cells.png) $(ECO_BUILD)/pictures/layout.png
eco-pictures: $(ECO_PICTURES)
$(ECO_BUILD)/pictures/%_cells.png: $(ECO_BUILD)/%.def eco/picture.py $(ECO_LISTS)
	@mkdir -p $(@D)
	$(PYTHON) eco/picture.py --def $< --lef $(LAYOUT_LEFS) --resolution 2.5 --out $@ \
	  --cells $(ECO_BUILD)/patch_cells.tsv $(ECO_BUILD)/scan_clock_reset_cells.tsv $(ECO_BUILD)/route_cells.tsv
$(ECO_BUILD)/pictures/layout.png: $(ECO_BUILD)/9_final.def flow/picture.tcl
	@mkdir -p $(@D)
	@rm -f $@
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=4 $(DRAW) flow/picture.tcl > $(@D)/layout.log 2>&1
	@test -s $@ || { echo "eco picture: $@ was not written"; exit 1; }
$(ECO_BUILD)/eco_1_patch.def: $(ECO_BUILD)/eco_1_patch.odb
$(ECO_BUILD)/eco_2_place.def: $(ECO_BUILD)/eco_2_place.odb
$(ECO_BUILD)/eco_3_scan_clock_reset.def: $(ECO_BUILD)/eco_3_scan_clock_reset.odb

# Sign-off fragment of the frozen check, from the ECO's own lists
# The committed fragment must match what this build's lists give.
eco-frozen: $(ECO_LISTS) eco/frozen.py
	$(PYTHON) eco/frozen.py --build $(ECO_BUILD) --out $(ECO_FROZEN)

eco-check-frozen: $(ECO_LISTS) eco/frozen.py
	$(PYTHON) eco/frozen.py --build $(ECO_BUILD) --out $(ECO_BUILD)/demod_eco_frozen.toml
	@cmp -s $(ECO_BUILD)/demod_eco_frozen.toml $(ECO_FROZEN) \
	  || { diff $(ECO_FROZEN) $(ECO_BUILD)/demod_eco_frozen.toml | head -20; \
	       echo "eco frozen: $(ECO_FROZEN) differs from this build's lists (make eco-frozen)"; exit 1; }
	@echo "eco frozen: $(ECO_FROZEN) matches this build's lists"

endif

# The project's own checks on the ECO layout
# The release's rules run on the ECO's build folder, with its final files
# taken as they are, so that make never rebuilds them from the release flow.
ECO_AS_BUILT = -o $(ECO_BUILD)/9_final.def -o $(ECO_BUILD)/synth/demod.v
$(ECO_BUILD)/1_floorplan.def: $(ECO_BASE)/1_floorplan.def
	cp $< $@

eco-checks: $(ECO_BUILD)/9_final.def $(ECO_BUILD)/1_floorplan.def
	@status=0; \
	for check in check-clocks check-resets check-reset-trees check-utilization check-floorplan scan-sim xcheck-netlist; do \
	  echo "eco checks: make $$check"; \
	  $(MAKE) --no-print-directory $$check $(ECO_AS_BUILT) ECO_AS_RELEASE=1 BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN) \
	    PLACED_DEF=$(ECO_BUILD)/9_final.def SCAN_NETLIST=$(ECO_BUILD)/9_final.v DFT_BUILD=$(ECO_BUILD)/dft \
	    || { echo "eco checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

# Comparison of small netlists with restructured, changed and new registers
.PHONY: test-eco
test-eco:
	$(PYTHON) tests/eco/test_compare.py
