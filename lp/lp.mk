# Release 2.0: release 1.2's RTL with the power changes, laid out again by the release flow

LP_BUILD ?= build/lp
LP_SOURCE ?= $(LP_BUILD)/source
LP_DESIGN ?= designs/demod_lp.json
LP_PATCHES = $(sort $(wildcard lp/*.patch))
LP_RTL_FILES = $(if $(wildcard $(LP_DESIGN)),$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(LP_DESIGN)'))['files']))"))

# The release flow on the gated netlist, in a build folder of its own
LP_FLOW = $(MAKE) --no-print-directory BUILD=$(LP_BUILD)/flow DESIGN_JSON=$(LP_DESIGN) \
  PICTURE=$(LP_BUILD)/flow/placement.png LAYOUT_PICTURE=$(LP_BUILD)/flow/layout.png \
  ECO_AS_RELEASE=1 SPARE_AS_RELEASE=1 LP_AS_RELEASE=1 FLOOR_PIN_DEF=$(SPARE_BUILD)/9_final.def

# Spares placed on the routed layout by release 1.3's steps
LP_SPARE_BUILD = $(LP_BUILD)/spare
LP_SPARE = $(MAKE) --no-print-directory SPARE_BUILD=$(LP_SPARE_BUILD) SPARE_BASE=$(LP_BUILD)/flow \
  SPARE_RESET_STEP=keep_resets

.PHONY: lp lp-source lp-synth lp-place lp-route lp-spare
lp: lp-source $(SPARE_BUILD)/9_final.def
	$(LP_FLOW) all check-gate-resets-final
	$(LP_SPARE) $(LP_SPARE_BUILD)/final.gds spare-measure

lp-synth: lp-source
	$(LP_FLOW) synth

lp-place: lp-source $(SPARE_BUILD)/9_final.def
	$(LP_FLOW) place check-floorplan

lp-route: lp-source
	$(LP_FLOW) final

# Gate reset check of the synthesized netlist
.PHONY: lp-gate-resets
lp-gate-resets: lp-source
	$(LP_FLOW) check-gate-resets

# Early sign-off of the placed layout and equivalence of the placed netlist
.PHONY: lp-early lp-equivalence
lp-early: lp-source
	$(LP_FLOW) place
	signoff run signoff/demod_lp.toml --early $(LP_BUILD)/flow/5_detail_place.def $(if $(EARLY_OUT),--out $(EARLY_OUT))

lp-equivalence: lp-source
	$(LP_FLOW) equivalence

# Mutant draw in the modules that the power patch changes, run by hand
# Every unchanged module is kept free of mutants in a copy of the configuration.
LP_MUTANTS = $(LP_BUILD)/mutants_changed
LP_MUTANT_JOBS ?= 4
.PHONY: lp-mutants-changed
lp-mutants-changed: lp-source
	$(PYTHON) scripts/mutant_keep.py --config signoff/demod_lp.toml --design $(LP_DESIGN) --source $(LP_SOURCE) \
	  --out $(LP_MUTANTS)/demod_lp_changed.toml $(LP_PATCHES)
	signoff run $(LP_MUTANTS)/demod_lp_changed.toml --only mutants -j $(LP_MUTANT_JOBS) --out $(LP_MUTANTS)/signoff

ifndef LP_AS_RELEASE

# Gated source folder: release 1.2's patched RTL with the power patch
# The copy is made again only when a patch or a copied file changes.
$(STAMPS)/lp_source.sha: FORCE
	$(call content_stamp,$(LP_PATCHES) $(wildcard $(ECO_SOURCE)/rtl/*.sv))

lp-source: $(LP_SOURCE)/applied
$(LP_SOURCE)/applied: $(STAMPS)/lp_source.sha $(ECO_SOURCE)/applied
	rm -rf $(LP_SOURCE)
	@mkdir -p $(LP_SOURCE)
	cp -r $(ECO_SOURCE)/rtl $(LP_SOURCE)/
	@for patch in $(LP_PATCHES); do \
	  echo "lp source: $$patch"; \
	  patch -p1 -s --forward -d $(LP_SOURCE) < $$patch || exit 1; \
	done
	@find $(LP_SOURCE) -name '*.orig' -delete
	@touch $@

endif

# The project's own checks on release 2.0's routed layout with its spares
# The spare list reaches the checks only from this command line.
LP_AS_BUILT = -o $(LP_SPARE_BUILD)/9_final.def -o $(LP_BUILD)/flow/synth/demod.v
LP_CHECK_TARGETS ?= check-clocks check-resets check-reset-trees check-utilization check-floorplan check-gate-resets \
  scan-sim xcheck-netlist
.PHONY: lp-checks
$(LP_SPARE_BUILD)/1_floorplan.def: $(LP_BUILD)/flow/1_floorplan.def
	cp $< $@

lp-checks: $(LP_SPARE_BUILD)/1_floorplan.def
	@status=0; \
	for check in $(LP_CHECK_TARGETS); do \
	  echo "lp checks: make $$check"; \
	  $(MAKE) --no-print-directory $$check $(LP_AS_BUILT) ECO_AS_RELEASE=1 SPARE_AS_RELEASE=1 LP_AS_RELEASE=1 \
	    BUILD=$(LP_SPARE_BUILD) DESIGN_JSON=$(LP_DESIGN) NETLIST=$(LP_BUILD)/flow/synth/demod.v \
	    PLACED_DEF=$(LP_SPARE_BUILD)/9_final.def SCAN_NETLIST=$(LP_SPARE_BUILD)/9_final.v \
	    GATE_NETLIST=$(LP_SPARE_BUILD)/9_final.v DFT_BUILD=$(LP_SPARE_BUILD)/dft \
	    CHECK_SPARE_LIST=$(LP_SPARE_BUILD)/spare_list.tsv CHECK_SPARE_DEF=$(LP_SPARE_BUILD)/9_final.def \
	    || { echo "lp checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

# Hand-off views of release 2.0, checked and timed against its sign-off
LP_VIEWS ?= build/views_lp
.PHONY: views-lp
views-lp:
	$(MAKE) --no-print-directory views check-views check-view-timing BUILD=$(LP_SPARE_BUILD) ECO_AS_RELEASE=1 \
	  SPARE_AS_RELEASE=1 LP_AS_RELEASE=1 -o $(LP_SPARE_BUILD)/9_final.def -o $(LP_SPARE_BUILD)/final.gds \
	  VIEWS=$(LP_VIEWS) VIEW_SIGNOFF=$(SIGNOFF_LP_OUT)

# Size of the units that the power patch changes, each synthesized alone
# before and after it, and of the flat block
.PHONY: unit-size-lp
unit-size-lp: lp-source
	@mkdir -p $(SIZE_BUILD)_lp
	$(PYTHON) scripts/unit_size.py --before $(ECO_DESIGN_JSON) --design $(LP_DESIGN) --sdc $(FUNC_SDC) \
	  --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --work $(SIZE_BUILD)_lp --threads 4 --synthesize "$(SYNTHESIZE)" > $(SIZE_BUILD)_lp/unit_size_lp.rst
	cp $(SIZE_BUILD)_lp/unit_size_lp.rst doc/unit_size_lp.inc
	@cat doc/unit_size_lp.inc

# Picture of the routed layout with the clock gates marked red and the
# tier and tap buffers yellow
.PHONY: lp-picture
lp-picture: $(LP_SPARE_BUILD)/pictures/gates.png
$(LP_SPARE_BUILD)/pictures/gates.png: $(LP_SPARE_BUILD)/9_final.def eco/picture.py
	@mkdir -p $(@D)
	{ echo "# Clock gates and the clock tier and tap buffers of release 2.0, listed from its routed DEF"; \
	  awk '/^COMPONENTS/,/^END COMPONENTS/' $< | \
	  awk '$$1 == "-" && $$3 ~ /^sg13g2_slgcp_/ { print "added\t" $$2 "\t" $$3 "\tgate" } \
	       $$1 == "-" && $$2 ~ /^clk_[a-z]+_(tier|tap)/ { print "added\t" $$2 "\t" $$3 "\tflop" }'; } > $(@D)/gate_cells.tsv
	$(PYTHON) eco/picture.py --def $< --lef $(LAYOUT_LEFS) --resolution 2.5 --out $@ --cells $(@D)/gate_cells.tsv
