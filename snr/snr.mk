# Release 2.2: the signal-to-noise estimate from the PLHEADER symbols, added
# to release 2.1's routed block by a functional ECO

SNR_BUILD ?= build/snr
SNR_SOURCE ?= $(SNR_BUILD)/source
SNR_DESIGN ?= designs/demod_snr.json
# The change's RTL and model patches on release 2.1's sources, then its bench
# patches after release 2.1's, the grade's patch for reads after a reset
# release and the dummy end step
SNR_PATCHES = eco/snr_rtl.patch eco/snr_model.patch eco/dummy_flush_rtl.patch eco/dummy_flush_model.patch \
  eco/dummy_flush_snr_model.patch eco/snr_tb.patch eco/snr_tb_survivors.patch speed/tb_resets.patch \
  eco/dummy_flush_tb.patch
SNR_RTL_FILES = $(if $(wildcard $(SNR_DESIGN)),$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(SNR_DESIGN)'))['files']))"))

.PHONY: snr-source

ifndef SNR_AS_RELEASE

# Source folder: release 2.1's RTL, model, bench and cases with the change's
# patches. Made again only when a patch or a copied file changes.
$(STAMPS)/snr_source.sha: FORCE
	$(call content_stamp,$(SNR_PATCHES) \
	  $(shell find $(METAL_SOURCE)/rtl $(METAL_SOURCE)/tb $(METAL_SOURCE)/model $(METAL_SOURCE)/tests -type f 2>/dev/null | sort))

snr-source: $(SNR_SOURCE)/applied
$(SNR_SOURCE)/applied: $(STAMPS)/snr_source.sha $(METAL_SOURCE)/applied
	rm -rf $(SNR_SOURCE)
	@mkdir -p $(SNR_SOURCE)
	cp -r $(METAL_SOURCE)/rtl $(METAL_SOURCE)/tb $(METAL_SOURCE)/model $(METAL_SOURCE)/tests $(SNR_SOURCE)/
	@for patch in $(SNR_PATCHES); do \
	  echo "snr source: $$patch"; \
	  patch -p1 -s --forward -d $(SNR_SOURCE) < $$patch || exit 1; \
	done
	@find $(SNR_SOURCE) -name '*.orig' -delete
	@touch $@

$(SNR_RTL_FILES): $(SNR_SOURCE)/applied

endif

# RTL checks, unit tests and sizes
-include snr/rtl.mk

# Model accuracy
-include snr/accuracy.mk

# Bench checks
-include snr/bench.mk

# Layout
-include snr/layout.mk
