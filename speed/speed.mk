# Release 3.0: the 150 MHz speed grade of release 2.1's function, laid out
# again by the release flow in release 2.0's outline with its pins

SPEED_BUILD ?= build/speed
SPEED_SOURCE ?= $(SPEED_BUILD)/source
SPEED_DESIGN ?= designs/demod_150.json
SPEED_SDC = constraints/demod_150_func.sdc
SPEED_PATCHES = $(sort $(wildcard speed/*.patch))
SPEED_RTL_FILES = $(if $(wildcard $(SPEED_DESIGN)),$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(SPEED_DESIGN)'))['files']))"))

# The release flow on the grade's netlist and constraints, in a build folder
# of its own, with release 2.0's pins and outline
SPEED_AS_RELEASE_FLAGS = ECO_AS_RELEASE=1 SPARE_AS_RELEASE=1 LP_AS_RELEASE=1 METAL_AS_RELEASE=1 SPEED_AS_RELEASE=1
SPEED_FLOW = $(MAKE) --no-print-directory BUILD=$(SPEED_BUILD)/flow DESIGN_JSON=$(SPEED_DESIGN) FUNC_SDC=$(SPEED_SDC) \
  PICTURE=$(SPEED_BUILD)/flow/placement.png LAYOUT_PICTURE=$(SPEED_BUILD)/flow/layout.png \
  $(SPEED_AS_RELEASE_FLAGS) FLOOR_PIN_DEF=$(LP_SPARE_BUILD)/9_final.def

.PHONY: speed-source speed-synth speed-place speed-early
speed-synth: speed-source
	$(SPEED_FLOW) synth

speed-place: speed-source $(LP_SPARE_BUILD)/9_final.def
	$(SPEED_FLOW) place check-floorplan

# Early sign-off of the placed layout
speed-early: speed-place
	signoff run signoff/demod_150.toml --early $(SPEED_BUILD)/flow/5_detail_place.def $(if $(EARLY_OUT),--out $(EARLY_OUT))

ifndef SPEED_AS_RELEASE

# Source folder: release 2.1's RTL, model, bench and cases with the grade's
# patches. Made again only when a patch or a copied file changes.
$(STAMPS)/speed_source.sha: FORCE
	$(call content_stamp,$(SPEED_PATCHES) \
	  $(shell find $(METAL_SOURCE)/rtl $(METAL_SOURCE)/tb $(METAL_SOURCE)/model $(METAL_SOURCE)/tests -type f 2>/dev/null | sort))

speed-source: $(SPEED_SOURCE)/applied
$(SPEED_SOURCE)/applied: $(STAMPS)/speed_source.sha $(METAL_SOURCE)/applied
	rm -rf $(SPEED_SOURCE)
	@mkdir -p $(SPEED_SOURCE)
	cp -r $(METAL_SOURCE)/rtl $(METAL_SOURCE)/tb $(METAL_SOURCE)/model $(METAL_SOURCE)/tests $(SPEED_SOURCE)/
	@for patch in $(SPEED_PATCHES); do \
	  echo "speed source: $$patch"; \
	  patch -p1 -s --forward -d $(SPEED_SOURCE) < $$patch || exit 1; \
	done
	@find $(SPEED_SOURCE) -name '*.orig' -delete
	@touch $@

$(SPEED_RTL_FILES): $(SPEED_SOURCE)/applied

endif
