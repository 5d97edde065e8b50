# Release 2.2's RTL: synthesis, unit tests, faulty copies, sizes and
# equivalence with release 2.1

# Release 2.2's RTL synthesized by the release's script, the netlist that the
# ECO compares cone by cone with release 2.1's routed netlist
.PHONY: snr-synth
snr-synth: $(SNR_BUILD)/synth/demod.v
$(SNR_BUILD)/synth/demod.v: $(SNR_RTL_FILES) $(SNR_DESIGN) constraints/demod_func.sdc tools/synth.tcl
	@test -n "$(SNR_RTL_FILES)" || { echo "snr synth: no RTL file list in $(SNR_DESIGN)"; exit 1; }
	@mkdir -p $(@D)
	DESIGN_TOP=demod SYNTH_OUT=$(@D) SYNTH_THREADS=4 SYNTH_SDC=constraints/demod_func.sdc \
	  RTL_FILES="$(SNR_RTL_FILES)" $(SYNTHESIZE) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/synth.log | sed 's/^/snr synth: /'

# Unit tests of the estimate on release 2.2's RTL and model, from a copy of
# the unit tests beside the patched sources. The copy is made again only when
# the sources or a test file change.
SNR_UNIT = $(SNR_BUILD)/unit
SNR_UNIT_SOURCE = $(SNR_UNIT)/source
SNR_UNIT_FAULTS = tests/unit/snr/faults

$(STAMPS)/snr_unit.sha: FORCE
	$(call content_stamp,$(sort $(wildcard tests/unit/snr/*.py tests/unit/snr/*.sv)))

$(SNR_UNIT_SOURCE)/applied: $(STAMPS)/snr_unit.sha $(SNR_SOURCE)/applied
	rm -rf $(SNR_UNIT_SOURCE)
	@mkdir -p $(SNR_UNIT_SOURCE)/tests/unit
	cp -r $(SNR_SOURCE)/rtl $(SNR_SOURCE)/tb $(SNR_SOURCE)/model $(SNR_UNIT_SOURCE)/
	cp -r tests/unit/snr $(SNR_UNIT_SOURCE)/tests/unit/
	rm -rf $(SNR_UNIT_SOURCE)/tests/unit/snr/faults
	@touch $@

.PHONY: snr-unit-tests
snr-unit-tests: $(SNR_UNIT_SOURCE)/applied
	@echo "snr unit: snr/test_snr"
	$(PYTHON) $(SNR_UNIT_SOURCE)/tests/unit/snr/test_snr.py --work $(SNR_UNIT)/test_snr \
	  --simulator "$(SIMULATE_UNIT)" > $(SNR_UNIT)/test_snr.log 2>&1 \
	  || { grep '^FAIL' $(SNR_UNIT)/test_snr.log; tail -5 $(SNR_UNIT)/test_snr.log; exit 1; }
	@tail -1 $(SNR_UNIT)/test_snr.log

# The unit tests on faulty copies of release 2.2's RTL. Each row of the fault
# table names a patch, the test and its arguments, and a line that the test
# must print for the fault to count as caught.
.PHONY: snr-unit-faults
snr-unit-faults: $(SNR_UNIT_SOURCE)/applied
	rm -rf $(SNR_UNIT)/faults
	@test -s $(SNR_UNIT_FAULTS)/faults.tsv || { echo "snr unit faults: no $(SNR_UNIT_FAULTS)/faults.tsv"; exit 1; }
	@status=0; caught=0; total=0; \
	while IFS='	' read -r fault test arguments expected; do \
	  [ "$$fault" = fault ] && continue; \
	  total=$$((total + 1)); \
	  copy=$(SNR_UNIT)/faults/$$fault; log=$$copy/$$(basename $$test).log; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r $(SNR_UNIT_SOURCE) $$copy/source; \
	  patch -p1 -s --forward -d $$copy/source < $(SNR_UNIT_FAULTS)/$$fault.patch || exit 1; \
	  echo "snr unit faults: $$fault, $$test $$arguments"; \
	  $(PYTHON) $$copy/source/tests/unit/$$test.py --work $$copy/work --simulator "$(SIMULATE_UNIT)" $$arguments \
	    > $$log 2>&1; \
	  if grep -q "^$$expected" $$log; then \
	    caught=$$((caught + 1)); \
	    echo "snr unit faults: $$fault caught: $$(grep -m1 "^$$expected" $$log)"; \
	  else \
	    echo "snr unit faults: $$fault not caught, no line '$$expected' in $$log"; status=1; \
	  fi; \
	done < $(SNR_UNIT_FAULTS)/faults.tsv; \
	echo "snr unit faults: $$caught of $$total caught"; \
	exit $$status

# Size of the units that release 2.2's patch changes, each synthesized alone
# before and after it, and of the flat block
.PHONY: snr-unit-size
snr-unit-size: snr-source metal-source
	@mkdir -p $(SIZE_BUILD)_snr
	$(PYTHON) scripts/unit_size.py --before $(METAL_DESIGN) --design $(SNR_DESIGN) --sdc $(FUNC_SDC) \
	  --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --work $(SIZE_BUILD)_snr --threads 4 --synthesize "$(SYNTHESIZE)" \
	  > $(SIZE_BUILD)_snr/unit_size_snr.rst
	cp $(SIZE_BUILD)_snr/unit_size_snr.rst doc/unit_size_snr.inc
	@cat doc/unit_size_snr.inc

# Release 2.2's RTL against release 2.1's, both from the four resets, with
# accesses to ID and the three new registers sent to an unmapped address in
# both (snr/equivalence/demod_compare.sv). Release 2.1's netlist, synthesized
# with the same wrapper, stands for its RTL. The two share their SRAM masters,
# which are compared at their pins.
SNR_EQUIVALENCE = $(SNR_BUILD)/rtl_equivalence
SNR_COMPARE = snr/equivalence/demod_compare.sv
SNR_EQUIVALENCE_WALL ?= 1800

.PHONY: snr-rtl-equivalence
snr-rtl-equivalence: snr-source metal-source
	@mkdir -p $(SNR_EQUIVALENCE)/synth
	@echo "snr equivalence: synthesizing release 2.1 inside the address filter"
	DESIGN_TOP=demod_compare SYNTH_OUT=$(SNR_EQUIVALENCE)/synth SYNTH_THREADS=4 SYNTH_SDC=$(FUNC_SDC) \
	  RTL_FILES="$(METAL_RTL_FILES) $(SNR_COMPARE)" $(SYNTHESIZE) \
	  > $(SNR_EQUIVALENCE)/synth/synth.log 2>&1 \
	  || { tail -20 $(SNR_EQUIVALENCE)/synth/synth.log; exit 1; }
	$(PYTHON) tools/equivalence_job.py --top demod_compare --netlist $(SNR_EQUIVALENCE)/synth/demod_compare.v \
	  --stages $(SNR_EQUIVALENCE)/synth/stages --work $(SNR_EQUIVALENCE)/job \
	  --reference "$(SYNTH_REFERENCE)" --checker "$(EQUIVALENCE)" \
	  --wall $(SNR_EQUIVALENCE_WALL) --from-reset rst_core_n --from-reset rst_cfg_n \
	  --from-reset rst_adc_n --from-reset rst_fec_n $(SNR_RTL_FILES) $(SNR_COMPARE)
