# Release 4.0 testbench: the full bench of the sign-off, its own cases and
# the faulty copies that its new steps must catch

DERIVATIVE_BENCH = $(DERIVATIVE_BUILD)/bench

# The derivative's bench alone, all twelve runs
.PHONY: derivative-bench
derivative-bench: derivative-source
	signoff run signoff/demod_4sram.toml --only bench --out $(DERIVATIVE_BENCH)/signoff

# Cases of the derivative's own steps, written by its model
.PHONY: derivative-cases
derivative-cases: derivative-source
	$(PYTHON) derivative/gen_cases.py --source $(DERIVATIVE_SOURCE)

# Steps of the normal and overflow runs on faulty copies of the derivative
# test=normal ends with the pilot buffer at its worst fill and test=overflow
# with a cut at the full output FIFO that no later frame follows. Each copy
# runs its step alone and must fail it: a pilot buffer that holds 1,024
# symbols, and an output FIFO that closes the cut frame without a marker. The
# same steps must first pass on the derivative's own source. The flush sweep at
# the end of test=reset_sweep must catch a write side that counts the FIFO full
# for a cycle after a write-side flush (mutant 31 of the changed-module draw).
DERIVATIVE_FAULTS = $(DERIVATIVE_BENCH)/faults
DERIVATIVE_FAULT_STEPS = pilot_buffer_1024:pilot_fill no_marker:overflow_marker flush_delay_constant:flush_start
DERIVATIVE_STEP_RUNS = $(foreach step,$(DERIVATIVE_FAULT_STEPS),+test=$(lastword $(subst :, ,$(step))))

# Write a configuration whose runs are the given steps, from a source folder
# The design file's runs are replaced, because the steps run alone by a run
# name of their own that the sign-off's twelve runs leave out.
define derivative_step_config
	$(PYTHON) speed/bench_variant.py --config signoff/demod_4sram.toml --only-run "+test=normal" \
	  --source $(DERIVATIVE_SOURCE)=$(1) --name $(2) --out $(3) && \
	$(PYTHON) -c "import json, sys; path = sys.argv[1]; design = json.load(open(path)); \
	  design['bench']['plusargs'] = sys.argv[2:]; open(path, 'w').write(json.dumps(design, indent=2) + '\n')" \
	  $(3)/$(notdir $(DERIVATIVE_DESIGN))
endef

.PHONY: derivative-bench-faults
derivative-bench-faults: derivative-source
	@for step in $(DERIVATIVE_FAULT_STEPS); do \
	  test -f tests/cases/derivative_faults/$${step%%:*}.patch || { echo "bench faults: no tests/cases/derivative_faults/$${step%%:*}.patch"; exit 1; }; \
	done
	@rm -rf $(DERIVATIVE_FAULTS); mkdir -p $(DERIVATIVE_FAULTS)/good
	@echo "bench faults: steps $(DERIVATIVE_STEP_RUNS) on the derivative's source"
	@$(call derivative_step_config,$(DERIVATIVE_SOURCE),demod_4sram_steps,$(DERIVATIVE_FAULTS)/good) $(DERIVATIVE_STEP_RUNS) > /dev/null
	@signoff run $(DERIVATIVE_FAULTS)/good/demod_4sram_steps.toml --only bench --out $(DERIVATIVE_FAULTS)/good/signoff \
	  > $(DERIVATIVE_FAULTS)/good/signoff.log 2>&1; \
	if grep -q '^PASS  bench' $(DERIVATIVE_FAULTS)/good/signoff.log; then \
	  echo "bench faults: the steps pass on the derivative"; \
	else \
	  echo "bench faults: the steps fail on the derivative (see $(DERIVATIVE_FAULTS)/good/signoff.log)"; exit 1; \
	fi
	@status=0; \
	for step in $(DERIVATIVE_FAULT_STEPS); do \
	  name=$${step%%:*}; run=$${step##*:}; copy=$(DERIVATIVE_FAULTS)/$$name; \
	  mkdir -p $$copy; cp -r $(DERIVATIVE_SOURCE) $$copy/source; \
	  patch -p1 -s --forward -d $$copy/source < tests/cases/derivative_faults/$$name.patch || exit 1; \
	  $(call derivative_step_config,$$copy/source,demod_4sram_fault,$$copy) +test=$$run > /dev/null || exit 1; \
	  signoff run $$copy/demod_4sram_fault.toml --only bench --out $$copy/signoff > $$copy/signoff.log 2>&1; \
	  log=$$copy/signoff/bench/run.test=$$run.log; \
	  if grep -q '^FAIL  bench' $$copy/signoff.log && grep -q 'BENCH FAIL' $$log; then \
	    echo "bench faults: $$name fails test=$$run: $$(grep -m1 'BENCH ERROR' $$log)"; \
	  else \
	    echo "bench faults: $$name is not caught by test=$$run (see $$copy/signoff.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# The pilot fill step with a probe bound into pilot_phase, which checks the
# step's own figures against the fill. The sign-off bench may not reach inside
# the design, so the probe is built only here.
# The grade's abort probe has no derivative target: the derivative reads the
# pilot buffer in one cycle, as release 2.1 does, so no abort can meet a read's
# second cycle.
DERIVATIVE_FILL_PROBE = $(DERIVATIVE_BENCH)/fill_probe
.PHONY: derivative-fill-probe
derivative-fill-probe: derivative-source
	@rm -rf $(DERIVATIVE_FILL_PROBE); mkdir -p $(DERIVATIVE_FILL_PROBE)
	$(PYTHON) speed/bench_variant.py --config signoff/demod_4sram.toml --only-run "+test=normal" \
	  --add-file $(DERIVATIVE_SOURCE)/tb/pilot_fill_probe.sv --name demod_4sram_fill_probe --out $(DERIVATIVE_FILL_PROBE)
	signoff run $(DERIVATIVE_FILL_PROBE)/demod_4sram_fill_probe.toml --only bench --out $(DERIVATIVE_FILL_PROBE)/signoff
	@grep '^pilot fill:' $(DERIVATIVE_FILL_PROBE)/signoff/bench/run.test=normal.log

# Mutant draw in the modules that the derivative's RTL patch changes
# Every other module is kept free of mutants in a copy of the configuration.
DERIVATIVE_MUTANTS = $(DERIVATIVE_BUILD)/mutants_changed
DERIVATIVE_MUTANT_JOBS ?= 4
.PHONY: derivative-mutants-changed
derivative-mutants-changed: derivative-source
	$(PYTHON) scripts/mutant_keep.py --config signoff/demod_4sram.toml --design $(DERIVATIVE_DESIGN) \
	  --source $(DERIVATIVE_SOURCE) --out $(DERIVATIVE_MUTANTS)/demod_4sram_changed.toml derivative/rtl.patch
	signoff run $(DERIVATIVE_MUTANTS)/demod_4sram_changed.toml --only mutants -j $(DERIVATIVE_MUTANT_JOBS) \
	  --out $(DERIVATIVE_MUTANTS)/signoff

# The flush sweep with a probe bound into out_fifo, which prints where each
# frame's first symbol falls against the end of the write-side flush. The
# sweep must reach 0 cycles in at least one trial to catch a write side that
# counts the FIFO full in the second cycle after a flush.
DERIVATIVE_FLUSH_PROBE = $(DERIVATIVE_BENCH)/flush_probe
.PHONY: derivative-flush-probe
derivative-flush-probe: derivative-source
	@rm -rf $(DERIVATIVE_FLUSH_PROBE); mkdir -p $(DERIVATIVE_FLUSH_PROBE)
	$(PYTHON) speed/bench_variant.py --config signoff/demod_4sram.toml --only-run "+test=reset_sweep" \
	  --add-file $(DERIVATIVE_SOURCE)/tb/flush_start_probe.sv --name demod_4sram_flush_probe --out $(DERIVATIVE_FLUSH_PROBE)
	signoff run $(DERIVATIVE_FLUSH_PROBE)/demod_4sram_flush_probe.toml --only bench --out $(DERIVATIVE_FLUSH_PROBE)/signoff
	@grep '^flush probe:' $(DERIVATIVE_FLUSH_PROBE)/signoff/bench/run.test=reset_sweep.log | tail -7
	@grep -q '^flush probe: .* 0 cycles after the flush end' $(DERIVATIVE_FLUSH_PROBE)/signoff/bench/run.test=reset_sweep.log \
	  || { echo "flush probe: no trial puts a first symbol 0 cycles after the flush end"; exit 1; }

# The resets and reset_sweep runs over seeds, on the derivative's RTL and final
# netlist, with the benches of its sign-off
DERIVATIVE_SEEDS = $(DERIVATIVE_BUILD)/seeds
DERIVATIVE_SEED_JOBS ?= 4
DERIVATIVE_SEED_RUNS = --run "+test=resets:1-16" --run "+test=reset_sweep:1-16" --period 8.333
.PHONY: derivative-seeds derivative-seeds-rtl
derivative-seeds:
	$(PYTHON) scripts/seed_runs.py --bench rtl=$(SIGNOFF_DERIVATIVE_OUT)/bench/obj/bench \
	  --netlist final=$(SIGNOFF_DERIVATIVE_OUT)/gatesim/final/obj/bench $(DERIVATIVE_SEED_RUNS) \
	  --jobs $(DERIVATIVE_SEED_JOBS) --out $(DERIVATIVE_SEEDS)

# The same runs on the RTL alone, with a bench built here, before a sign-off
derivative-seeds-rtl: derivative-source
	signoff run signoff/demod_4sram.toml --only bench -j $(DERIVATIVE_SEED_JOBS) --out $(DERIVATIVE_SEEDS)/rtl_bench
	$(PYTHON) scripts/seed_runs.py --bench rtl=$(DERIVATIVE_SEEDS)/rtl_bench/bench/obj/bench \
	  $(DERIVATIVE_SEED_RUNS) --jobs $(DERIVATIVE_SEED_JOBS) --out $(DERIVATIVE_SEEDS)/rtl
