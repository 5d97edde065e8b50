# Release 2.2 testbench: the twelve runs with the estimate's steps, its cases,
# the faulty copies that the steps must catch and the changed-module mutants

SNR_SIGNOFF ?= signoff/demod_snr.toml
SNR_BENCH = $(SNR_BUILD)/bench

# The twelve runs on release 2.2's RTL
.PHONY: snr-bench
snr-bench: snr-source
	signoff run $(SNR_SIGNOFF) --only bench --out $(SNR_BENCH)/signoff

# Cases and lists of the estimate's steps, written by release 2.2's model
.PHONY: snr-cases
snr-cases: snr-source
	$(PYTHON) snr/gen_cases.py --source $(SNR_SOURCE)

# Case of the dummy end step, which the benches of releases 2.2, 3.1 and 4.0
# share, written by release 2.2's model
.PHONY: dummy-end-case
dummy-end-case: snr-source
	$(PYTHON) eco/gen_dummy_end.py --source $(SNR_SOURCE)

# Steps on faulty copies of release 2.2's RTL
# Each fault runs the steps named after it and must fail at least one of them,
# with a BENCH ERROR in that run's log. The same runs must first pass on the
# release's own source.
SNR_FAULTS = $(SNR_BENCH)/faults
SNR_FAULT_LIST = tests/cases/snr_faults/faults.tsv
SNR_FAULT_RUNS = $(shell sed -n 's/^[^\#][^\t]*\t//p' $(SNR_FAULT_LIST) 2>/dev/null | tr ' ' '\n' | sort -u)

# Write a configuration whose runs are the given ones, from a source folder
define snr_step_config
	$(PYTHON) speed/bench_variant.py --config $(SNR_SIGNOFF) --only-run "+test=normal" \
	  --source $(SNR_SOURCE)=$(1) --name $(2) --out $(3) > /dev/null && \
	$(PYTHON) -c "import json, sys; path = sys.argv[1]; design = json.load(open(path)); \
	  design['bench']['plusargs'] = [run.replace(',', ' ') for run in sys.argv[2:]]; \
	  open(path, 'w').write(json.dumps(design, indent=2) + '\n')" \
	  $(3)/$(notdir $(SNR_DESIGN))
endef

.PHONY: snr-bench-faults
snr-bench-faults: snr-source
	@test -f $(SNR_FAULT_LIST) || { echo "bench faults: no $(SNR_FAULT_LIST)"; exit 1; }
	@rm -rf $(SNR_FAULTS); mkdir -p $(SNR_FAULTS)/good
	@echo "bench faults: runs $(SNR_FAULT_RUNS) on release 2.2's source"
	@$(call snr_step_config,$(SNR_SOURCE),demod_snr_steps,$(SNR_FAULTS)/good) $(SNR_FAULT_RUNS)
	@signoff run $(SNR_FAULTS)/good/demod_snr_steps.toml --only bench -j 4 --out $(SNR_FAULTS)/good/signoff \
	  > $(SNR_FAULTS)/good/signoff.log 2>&1; \
	if grep -q '^PASS  bench' $(SNR_FAULTS)/good/signoff.log; then \
	  echo "bench faults: the runs pass on release 2.2"; \
	else \
	  echo "bench faults: the runs fail on release 2.2 (see $(SNR_FAULTS)/good/signoff.log)"; exit 1; \
	fi
	@status=0; \
	while IFS='	' read -r name runs; do \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  copy=$(SNR_FAULTS)/$$name; mkdir -p $$copy; cp -r $(SNR_SOURCE) $$copy/source; \
	  patch -p1 -s --forward -d $$copy/source < tests/cases/snr_faults/$$name.patch || exit 1; \
	  $(call snr_step_config,$$copy/source,demod_snr_fault,$$copy) $$runs || exit 1; \
	  signoff run $$copy/demod_snr_fault.toml --only bench -j 4 --out $$copy/signoff > $$copy/signoff.log 2>&1; \
	  caught=""; \
	  for run in $$runs; do \
	    log=$$copy/signoff/bench/run.$$(echo $$run | sed 's/^+//; s/,+/,/g').log; \
	    if grep -q 'BENCH FAIL' $$log 2>/dev/null; then caught="$$caught $$run"; fi; \
	  done; \
	  if grep -q '^FAIL  bench' $$copy/signoff.log && [ -n "$$caught" ]; then \
	    echo "bench faults: $$name fails$$caught: $$(grep -h -m1 'BENCH ERROR' $$copy/signoff/bench/run.*.log | head -1)"; \
	  else \
	    echo "bench faults: $$name is not caught by $$runs (see $$copy/signoff.log)"; status=1; \
	  fi; \
	done < $(SNR_FAULT_LIST); \
	exit $$status

# The header end sweep of the overflow run with the header end probe, which
# counts the trials whose abort reached the estimator while only the sub-block
# products held its clock gate open. The sign-off bench may not reach inside
# the design, so the probe is built only here.
SNR_PROBE = $(SNR_BUILD)/header_end_probe
.PHONY: snr-header-end-probe
snr-header-end-probe: snr-source
	$(PYTHON) speed/bench_variant.py --config $(SNR_SIGNOFF) --only-run "+test=overflow" \
	  --add-file $(SNR_SOURCE)/tb/snr_abort_probe.sv --name demod_snr_probe --out $(SNR_PROBE)
	signoff run $(SNR_PROBE)/demod_snr_probe.toml --only bench --out $(SNR_PROBE)/signoff
	@grep '^header end sweep:' $(SNR_PROBE)/signoff/bench/run.test=overflow.log

# Mutant draw in the modules that the RTL patch changes
# Every other module is kept free of mutants in a copy of the configuration.
SNR_MUTANTS = $(SNR_BUILD)/mutants_changed
SNR_MUTANT_JOBS ?= 4
.PHONY: snr-mutants-changed
snr-mutants-changed: snr-source
	$(PYTHON) scripts/mutant_keep.py --config $(SNR_SIGNOFF) --design $(SNR_DESIGN) \
	  --source $(SNR_SOURCE) --out $(SNR_MUTANTS)/demod_snr_changed.toml eco/snr_rtl.patch
	signoff run $(SNR_MUTANTS)/demod_snr_changed.toml --only mutants -j $(SNR_MUTANT_JOBS) \
	  --out $(SNR_MUTANTS)/signoff

# The resets and reset_sweep runs over seeds, on release 2.2's RTL and final
# netlist, with the benches of its sign-off
SNR_SEEDS = $(SNR_BUILD)/seeds
SNR_SEED_JOBS ?= 4
SNR_SEED_RUNS = --run "+test=resets:1-16" --run "+test=reset_sweep:1-16" --period 8.333
.PHONY: snr-seeds snr-seeds-rtl
snr-seeds:
	$(PYTHON) scripts/seed_runs.py --bench rtl=$(SIGNOFF_SNR_OUT)/bench/obj/bench \
	  --netlist final=$(SIGNOFF_SNR_OUT)/gatesim/final/obj/bench $(SNR_SEED_RUNS) --jobs $(SNR_SEED_JOBS) --out $(SNR_SEEDS)

# The same runs on the RTL alone, with a bench built here, before a sign-off
snr-seeds-rtl: snr-source
	signoff run $(SNR_SIGNOFF) --only bench -j $(SNR_SEED_JOBS) --out $(SNR_SEEDS)/rtl_bench
	$(PYTHON) scripts/seed_runs.py --bench rtl=$(SNR_SEEDS)/rtl_bench/bench/obj/bench \
	  $(SNR_SEED_RUNS) --jobs $(SNR_SEED_JOBS) --out $(SNR_SEEDS)/rtl
