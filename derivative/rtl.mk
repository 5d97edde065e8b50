# Release 4.0's RTL: unit tests at the new depth, sizes and equivalence with
# release 2.1

# Pilot buffer depth that the unit test judges the peak fill against
DERIVATIVE_BUFFER_SYMBOLS = 2048

# Unit tests of pilot_phase and the infrastructure units on the derivative's
# RTL, model and cell models, from a copy of the unit tests. The copy's patch
# gives the pilot test the depth it judges the peak fill against and makes
# its bench take the fill in the DUT's own pointer width, adds the clock gate
# model that release 2.0's FIFOs and registers need, puts the 1024x32 wrapper
# and its model into the output FIFO's bench, and makes that bench report
# its peak fill.
DERIVATIVE_UNIT = $(DERIVATIVE_BUILD)/unit
DERIVATIVE_UNIT_SOURCE = $(DERIVATIVE_UNIT)/source

# The copy is made again only when the patch or a copied test changes.
$(STAMPS)/derivative_unit.sha: FORCE
	$(call content_stamp,derivative/unit.patch $(sort $(wildcard tests/unit/pilot_phase/* tests/unit/infra/*)))

$(DERIVATIVE_UNIT_SOURCE)/applied: $(STAMPS)/derivative_unit.sha $(DERIVATIVE_SOURCE)/applied
	rm -rf $(DERIVATIVE_UNIT_SOURCE)
	@mkdir -p $(DERIVATIVE_UNIT_SOURCE)/tests/unit
	cp -r $(DERIVATIVE_SOURCE)/rtl $(DERIVATIVE_SOURCE)/tb $(DERIVATIVE_SOURCE)/model $(DERIVATIVE_UNIT_SOURCE)/
	cp -r tests/unit/pilot_phase tests/unit/infra $(DERIVATIVE_UNIT_SOURCE)/tests/unit/
	patch -p1 -s --forward -d $(DERIVATIVE_UNIT_SOURCE) < derivative/unit.patch
	@touch $@

# Run one unit test of the copy into its log and show its last line
define derivative_unit_test
	@echo "derivative unit: $(1)"
	$(PYTHON) $(DERIVATIVE_UNIT_SOURCE)/tests/unit/$(1).py --work $(DERIVATIVE_UNIT)/$(notdir $(1)) \
	  --simulator "$(SIMULATE_UNIT)" $(2) > $(DERIVATIVE_UNIT)/$(notdir $(1)).log 2>&1 \
	  || { tail -30 $(DERIVATIVE_UNIT)/$(notdir $(1)).log; exit 1; }
	@tail -1 $(DERIVATIVE_UNIT)/$(notdir $(1)).log
endef

.PHONY: derivative-unit-tests derivative-unit-pilot-phase derivative-unit-infra
derivative-unit-tests: derivative-unit-pilot-phase derivative-unit-infra
	@grep -h 'buffer peak\|peak fill' $(DERIVATIVE_UNIT)/test_pilot_phase.log $(DERIVATIVE_UNIT)/test_infra.log

derivative-unit-pilot-phase: $(DERIVATIVE_UNIT_SOURCE)/applied
	$(call derivative_unit_test,pilot_phase/test_pilot_phase,--buffer-symbols $(DERIVATIVE_BUFFER_SYMBOLS))

# The register bench checks release 1.1's ID and status fields, which
# release 2.1 changed, so it is left out here.
DERIVATIVE_INFRA_BENCHES = tb_in_fifo tb_out_fifo tb_flush tb_quiesce

derivative-unit-infra: $(DERIVATIVE_UNIT_SOURCE)/applied
	$(call derivative_unit_test,infra/test_infra,--only $(DERIVATIVE_INFRA_BENCHES))

# The unit tests' depth and fill checks on faulty copies of the derivative's
# RTL. Each row of the fault table names a patch, the test and its arguments,
# and a line that the test must print: a pilot buffer of 1,024 symbols trips
# buffer_overflow and the peak check, an output FIFO that counts full at 1,030
# words fills past its macro's 1,024, and one full at 1,000 never fills.
DERIVATIVE_UNIT_FAULTS = tests/cases/derivative_unit_faults

.PHONY: derivative-unit-faults
derivative-unit-faults: $(DERIVATIVE_UNIT_SOURCE)/applied
	rm -rf $(DERIVATIVE_UNIT)/faults
	@test -s $(DERIVATIVE_UNIT_FAULTS)/faults.tsv || { echo "unit faults: no $(DERIVATIVE_UNIT_FAULTS)/faults.tsv"; exit 1; }
	@status=0; \
	while IFS='	' read -r fault test arguments expected; do \
	  [ "$$fault" = fault ] && continue; \
	  copy=$(DERIVATIVE_UNIT)/faults/$$fault; log=$$copy/$$(basename $$test).log; \
	  if [ ! -f $$copy/applied ]; then \
	    rm -rf $$copy; mkdir -p $$copy; cp -r $(DERIVATIVE_UNIT_SOURCE) $$copy/source; \
	    patch -p1 -s --forward -d $$copy/source < $(DERIVATIVE_UNIT_FAULTS)/$$fault.patch || exit 1; \
	    touch $$copy/applied; \
	  fi; \
	  if [ ! -f $$log ]; then \
	    echo "unit faults: $$fault, $$test $$arguments"; \
	    $(PYTHON) $$copy/source/tests/unit/$$test.py --work $$copy/work --simulator "$(SIMULATE_UNIT)" $$arguments \
	      > $$log 2>&1; \
	  fi; \
	  if grep -q "^$$expected" $$log; then \
	    echo "unit faults: $$fault caught: $$(grep -m1 "^$$expected" $$log)"; \
	  else \
	    echo "unit faults: $$fault not caught, no line '$$expected' in $$log"; status=1; \
	  fi; \
	done < $(DERIVATIVE_UNIT_FAULTS)/faults.tsv; \
	exit $$status

# Size of the units that the derivative's patch changes, each synthesized
# alone before and after it, and of the flat block, with the SRAM masters of
# the derivative's layout
.PHONY: unit-size-derivative
unit-size-derivative: derivative-source metal-source
	@mkdir -p $(SIZE_BUILD)_derivative
	SRAM_MASTERS="$(DERIVATIVE_SRAM_MASTERS)" $(PYTHON) scripts/unit_size.py --before $(METAL_DESIGN) \
	  --design $(DERIVATIVE_DESIGN) --sdc $(FUNC_SDC) --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --work $(SIZE_BUILD)_derivative --threads 4 --synthesize "$(SYNTHESIZE)" \
	  > $(SIZE_BUILD)_derivative/unit_size_derivative.rst
	cp $(SIZE_BUILD)_derivative/unit_size_derivative.rst doc/unit_size_derivative.inc
	@cat doc/unit_size_derivative.inc

# Release 4.0's RTL against release 2.1's, both from the four resets. The two
# hold their buffers in different macros, so no macro pins pair up: both
# designs read the SRAMs as the register models of
# derivative/equivalence/sram_models.v, and release 2.1's netlist,
# synthesized with them, stands for its RTL.
DERIVATIVE_EQUIVALENCE = $(DERIVATIVE_BUILD)/rtl_equivalence
DERIVATIVE_SRAM_MODELS = derivative/equivalence/sram_models.v
DERIVATIVE_EQUIVALENCE_WALL ?= 1800

.PHONY: derivative-rtl-equivalence
derivative-rtl-equivalence: derivative-source metal-source
	@mkdir -p $(DERIVATIVE_EQUIVALENCE)/synth
	@echo "derivative equivalence: synthesizing release 2.1 with the SRAM models"
	DESIGN_TOP=demod SYNTH_OUT=$(DERIVATIVE_EQUIVALENCE)/synth SYNTH_THREADS=4 SYNTH_SDC=$(FUNC_SDC) \
	  RTL_FILES="$(METAL_RTL_FILES) $(DERIVATIVE_SRAM_MODELS)" $(SYNTHESIZE_MODELS) \
	  > $(DERIVATIVE_EQUIVALENCE)/synth/synth.log 2>&1 \
	  || { tail -20 $(DERIVATIVE_EQUIVALENCE)/synth/synth.log; exit 1; }
	$(PYTHON) tools/equivalence_job.py --top demod --netlist $(DERIVATIVE_EQUIVALENCE)/synth/demod.v \
	  --stages $(DERIVATIVE_EQUIVALENCE)/synth/stages --work $(DERIVATIVE_EQUIVALENCE)/job \
	  --reference "$(SYNTH_REFERENCE)" --checker "$(EQUIVALENCE)" --models $(DERIVATIVE_SRAM_MODELS) \
	  --wall $(DERIVATIVE_EQUIVALENCE_WALL) --from-reset rst_core_n --from-reset rst_cfg_n \
	  --from-reset rst_adc_n --from-reset rst_fec_n $(DERIVATIVE_RTL_FILES)
