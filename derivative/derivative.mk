# Release 4.0: release 2.1's function at 120 MHz with four SRAMs, laid out
# in the smaller outline that the 53% rule gives

DERIVATIVE_BUILD ?= build/derivative
DERIVATIVE_SOURCE ?= $(DERIVATIVE_BUILD)/source
DERIVATIVE_DESIGN ?= designs/demod_4sram.json
# The derivative's RTL patch and the fill's RTL and model patches, then the
# 150 MHz grade's bench patches in order, the derivative's own bench patches
# and the dummy end step
DERIVATIVE_PATCHES = derivative/rtl.patch eco/dummy_flush_rtl.patch eco/dummy_flush_model.patch speed/tb.patch \
  speed/tb_overflow.patch speed/tb_overflow_cut.patch speed/tb_resets.patch speed/tb_survivors.patch \
  derivative/tb.patch derivative/tb_survivors.patch eco/dummy_flush_tb.patch
DERIVATIVE_RTL_FILES = $(if $(wildcard $(DERIVATIVE_DESIGN)),$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DERIVATIVE_DESIGN)'))['files']))"))

.PHONY: derivative-source

ifndef DERIVATIVE_AS_RELEASE

# Source folder: release 2.1's RTL, model, bench and cases with the
# derivative's patches. Made again only when a patch or a copied file changes.
$(STAMPS)/derivative_source.sha: FORCE
	$(call content_stamp,$(DERIVATIVE_PATCHES) \
	  $(shell find $(METAL_SOURCE)/rtl $(METAL_SOURCE)/tb $(METAL_SOURCE)/model $(METAL_SOURCE)/tests -type f 2>/dev/null | sort))

derivative-source: $(DERIVATIVE_SOURCE)/applied
$(DERIVATIVE_SOURCE)/applied: $(STAMPS)/derivative_source.sha $(METAL_SOURCE)/applied
	rm -rf $(DERIVATIVE_SOURCE)
	@mkdir -p $(DERIVATIVE_SOURCE)
	cp -r $(METAL_SOURCE)/rtl $(METAL_SOURCE)/tb $(METAL_SOURCE)/model $(METAL_SOURCE)/tests $(DERIVATIVE_SOURCE)/
	@for patch in $(DERIVATIVE_PATCHES); do \
	  echo "derivative source: $$patch"; \
	  patch -p1 -s --forward -d $(DERIVATIVE_SOURCE) < $$patch || exit 1; \
	done
	@find $(DERIVATIVE_SOURCE) -name '*.orig' -delete
	@touch $@

$(DERIVATIVE_RTL_FILES): $(DERIVATIVE_SOURCE)/applied

endif

# RTL checks, unit tests and sizes
-include derivative/rtl.mk

# Bench checks
-include derivative/bench.mk

# Layout
-include derivative/layout.mk
