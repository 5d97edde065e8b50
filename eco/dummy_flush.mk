# Fill after a dummy header in releases 2.3, 3.2 and 4.1: unit tests on each
# source folder, the unit test on faulty copies, and the cases that follow it
DUMMY_FLUSH_BUILD = build/dummy_flush
DUMMY_FLUSH_UNIT_TESTS = frame_sync/test_frame_sync equalizer/test_equalizer dummy_flush/test_dummy_flush
DUMMY_FLUSH_SOURCES = $(SNR_SOURCE) $(SPEED_SOURCE) $(DERIVATIVE_SOURCE)

.PHONY: dummy-flush-unit-tests
dummy-flush-unit-tests: snr-source speed-source derivative-source
	@for source in $(DUMMY_FLUSH_SOURCES); do \
	  for test in $(DUMMY_FLUSH_UNIT_TESTS); do \
	    work=$(DUMMY_FLUSH_BUILD)/unit/$$(basename $$(dirname $$source))/$$(basename $$test); \
	    mkdir -p $$work; \
	    echo "dummy flush unit: $$source $$test"; \
	    $(PYTHON) $$source/tests/unit/$$test.py --work $$work --simulator "$(SIMULATE_UNIT)" > $$work.log 2>&1 \
	      || { grep '^FAIL' $$work.log; tail -5 $$work.log; exit 1; }; \
	    tail -1 $$work.log; \
	  done; \
	done

# Each row of the fault table names a patch, the test and the line that the
# test must print on the faulty copy of release 2.3's source
DUMMY_FLUSH_FAULTS = $(SNR_SOURCE)/tests/unit/dummy_flush/faults

.PHONY: dummy-flush-unit-faults
dummy-flush-unit-faults: snr-source
	rm -rf $(DUMMY_FLUSH_BUILD)/faults
	@test -s $(DUMMY_FLUSH_FAULTS)/faults.tsv || { echo "dummy flush faults: no $(DUMMY_FLUSH_FAULTS)/faults.tsv"; exit 1; }
	@status=0; caught=0; total=0; \
	while IFS='	' read -r fault test arguments expected; do \
	  [ "$$fault" = fault ] && continue; \
	  [ -n "$$expected" ] || { echo "dummy flush faults: row $$fault names no expected line"; exit 1; }; \
	  total=$$((total + 1)); \
	  copy=$(DUMMY_FLUSH_BUILD)/faults/$$fault; log=$$copy/$$(basename $$test).log; \
	  mkdir -p $$copy; cp -r $(SNR_SOURCE) $$copy/source; \
	  patch -p1 -s --forward -d $$copy/source < $(DUMMY_FLUSH_FAULTS)/$$fault.patch || exit 1; \
	  echo "dummy flush faults: $$fault, $$test $$arguments"; \
	  $(PYTHON) $$copy/source/tests/unit/$$test.py --work $$copy/work --simulator "$(SIMULATE_UNIT)" $$arguments \
	    > $$log 2>&1; \
	  if grep -q "^$$expected" $$log; then \
	    caught=$$((caught + 1)); \
	    echo "dummy flush faults: $$fault caught: $$(grep -m1 "^$$expected" $$log)"; \
	  else \
	    echo "dummy flush faults: $$fault not caught, no line '$$expected' in $$log"; status=1; \
	  fi; \
	done < $(DUMMY_FLUSH_FAULTS)/faults.tsv; \
	echo "dummy flush faults: $$caught of $$total caught"; \
	exit $$status

# Expected outputs of the cases that hold a dummy frame between data frames or
# whose last pilot frame ends at the closing dummy frame, written by the model
# of release 2.3's source folder. The inputs must come out unchanged.
DUMMY_FLUSH_CASES = modcod_mix scramble_code workload
DUMMY_FLUSH_WORK = $(DUMMY_FLUSH_BUILD)/cases

.PHONY: dummy-flush-cases
dummy-flush-cases: snr-source
	rm -rf $(DUMMY_FLUSH_WORK)
	@mkdir -p $(DUMMY_FLUSH_WORK)
	cp -r $(SNR_SOURCE)/model $(SNR_SOURCE)/tests $(DUMMY_FLUSH_WORK)/
	cd $(DUMMY_FLUSH_WORK) && $(PYTHON) -m model.gen_cases --jobs 2 $(DUMMY_FLUSH_CASES)
	@for name in $(DUMMY_FLUSH_CASES); do \
	  for file in input.hex frames.txt regs.txt; do \
	    cmp -s $(DUMMY_FLUSH_WORK)/tests/cases/$$name/$$file tests/cases/$$name/$$file \
	      || { echo "dummy flush cases: $$name/$$file differs from the committed input"; exit 1; }; \
	  done; \
	  for file in expected_cont.hex expected_fresh.hex lock.txt; do \
	    if [ -f $(DUMMY_FLUSH_WORK)/tests/cases/$$name/$$file ]; then \
	      cp $(DUMMY_FLUSH_WORK)/tests/cases/$$name/$$file tests/cases/$$name/$$file; \
	    fi; \
	  done; \
	done
	@echo "dummy flush cases: $(DUMMY_FLUSH_CASES) written"

# Mutant draw in the modules that the fill changes (frame_sync, equalizer and
# the package), with release 2.3's bench, run by hand
DUMMY_FLUSH_MUTANTS = $(DUMMY_FLUSH_BUILD)/mutants_changed
DUMMY_FLUSH_MUTANT_JOBS ?= 4

.PHONY: dummy-flush-mutants-changed
dummy-flush-mutants-changed: snr-source
	@mkdir -p $(DUMMY_FLUSH_MUTANTS)
	$(PYTHON) -c "import re, sys; parts = re.split(r'(?m)^(?=diff -ruN )', open(sys.argv[1]).read()); \
	  sys.stdout.write(''.join(part for part in parts if part.startswith('diff -ruN a/rtl/')))" \
	  eco/dummy_flush_rtl.patch > $(DUMMY_FLUSH_MUTANTS)/rtl.patch
	@grep -c '^diff -ruN a/rtl/' $(DUMMY_FLUSH_MUTANTS)/rtl.patch
	$(PYTHON) scripts/mutant_keep.py --config signoff/demod_snr.toml --design $(SNR_DESIGN) \
	  --source $(SNR_SOURCE) --out $(DUMMY_FLUSH_MUTANTS)/demod_snr_fill.toml $(DUMMY_FLUSH_MUTANTS)/rtl.patch
	signoff run $(DUMMY_FLUSH_MUTANTS)/demod_snr_fill.toml --only mutants -j $(DUMMY_FLUSH_MUTANT_JOBS) \
	  --out $(DUMMY_FLUSH_MUTANTS)/signoff
