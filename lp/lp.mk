# Release 2.0: release 1.2's RTL with the power changes, laid out again by the release flow

LP_BUILD ?= build/lp
LP_SOURCE ?= $(LP_BUILD)/source
LP_DESIGN ?= designs/demod_lp.json
LP_PATCHES = $(sort $(wildcard lp/*.patch))
LP_RTL_FILES = $(if $(wildcard $(LP_DESIGN)),$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(LP_DESIGN)'))['files']))"))

# The release flow on the gated netlist, in a build folder of its own
LP_FLOW = $(MAKE) --no-print-directory BUILD=$(LP_BUILD)/flow DESIGN_JSON=$(LP_DESIGN) \
  PICTURE=$(LP_BUILD)/flow/placement.png LAYOUT_PICTURE=$(LP_BUILD)/flow/layout.png \
  ECO_AS_RELEASE=1 SPARE_AS_RELEASE=1 LP_AS_RELEASE=1

# Spares placed on the routed layout by release 1.3's steps
LP_SPARE_BUILD = $(LP_BUILD)/spare
LP_SPARE = $(MAKE) --no-print-directory SPARE_BUILD=$(LP_SPARE_BUILD) SPARE_BASE=$(LP_BUILD)/flow \
  SPARE_RESET_STEP=keep_resets

.PHONY: lp lp-source lp-synth lp-place lp-route lp-spare
lp: lp-source
	$(LP_FLOW) all check-gate-resets-final
	$(LP_SPARE) $(LP_SPARE_BUILD)/final.gds spare-measure

lp-synth: lp-source
	$(LP_FLOW) synth

lp-place: lp-source
	$(LP_FLOW) place check-floorplan

lp-route: lp-source
	$(LP_FLOW) final

# Early sign-off of the placed layout and equivalence of the placed netlist
.PHONY: lp-early lp-equivalence
lp-early: lp-source
	$(LP_FLOW) place
	signoff run signoff/demod_lp.toml --early $(LP_BUILD)/flow/5_detail_place.def $(if $(EARLY_OUT),--out $(EARLY_OUT))

lp-equivalence: lp-source
	$(LP_FLOW) equivalence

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
