# Continuous integration

CI_OUT ?= build/ci
# The estimate's unit tests need release 2.2's model and run in ci-snr
UNIT_TESTS = $(filter-out tests/unit/snr/%,$(wildcard tests/unit/*/test_*.py))
# The committed cases hold the stream of the mended frame synchronizer, so
# they are checked against release 2.3's model in ci-snr
MODEL_TESTS = tests/model/test_frames.py tests/model/test_taps.py

.PHONY: ci ci-unit ci-model ci-bench ci-flow ci-dft ci-views ci-checks ci-eco ci-spare ci-lp ci-metal ci-speed ci-derivative ci-snr $(UNIT_TESTS)

ci: ci-unit ci-model ci-bench ci-flow ci-dft ci-views ci-eco ci-spare ci-checks ci-lp ci-metal ci-speed ci-derivative ci-snr
	@echo "ci: every stage passed"

# Unit benches against their models, four at a time
ci-unit:
	$(MAKE) -j 4 --no-print-directory $(UNIT_TESTS)

$(UNIT_TESTS):
	@echo "unit: $@"
	@mkdir -p $(CI_OUT)/unit
	$(PYTHON) $@ --work $(CI_OUT)/unit/$(notdir $(basename $@)) --simulator "$(SIMULATE_UNIT)" \
	  > $(CI_OUT)/unit/$(notdir $(basename $@)).log 2>&1 \
	  || { tail -30 $(CI_OUT)/unit/$(notdir $(basename $@)).log; exit 1; }
	@tail -1 $(CI_OUT)/unit/$(notdir $(basename $@)).log

# Reference model and its cases
ci-model:
	@for test in $(MODEL_TESTS); do echo "model: $$test"; $(PYTHON) $$test || exit 1; done

# Sign-off of the lock, the design description and the testbench of the main
# line, release 2.3
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
CI_SIGNOFF_JOBS ?= 4
ci-bench:
	$(MAKE) --no-print-directory snr-source
	signoff run signoff/demod_snr.toml --only $(CI_SIGNOFF_CHECKS) -j $(CI_SIGNOFF_JOBS) --out $(CI_OUT)/signoff
	$(MAKE) --no-print-directory test-stop-restart-table STOP_RESTART_OUT=$(CI_OUT)/signoff

# Flow through placement with its checks, early sign-off and equivalence
ci-flow:
	$(MAKE) --no-print-directory place check-floorplan test-floorplan
	$(MAKE) --no-print-directory early EARLY_OUT=$(CI_OUT)/early
	$(MAKE) --no-print-directory equivalence

# Scan shift through every chain of the placed netlist and four-state reset checks
ci-dft: ci-flow
	$(MAKE) --no-print-directory scan-sim xcheck test-dft

# Check of the hand-off views, on its own bad inputs
ci-views:
	$(MAKE) --no-print-directory test-views

# Reset tree, clock gate and clock checks and the ECO's cone comparison, on
# their own bad inputs, and the spare list left in the environment
# The gate, clock and spare list tests read the layouts of releases 1.2 and
# 1.3, so this stage runs after ci-spare.
ci-checks:
	$(MAKE) --no-print-directory test-reset-trees test-eco test-gate-resets test-gated-sinks test-stray-spare-list

# Release 1.2's patched copy: its unit tests, model tests, lock and design
# description. Its testbench no longer matches the committed cases, which
# hold the stream of the mended frame synchronizer.
ECO_UNIT_TESTS = tests/unit/carrier_lock/test_carrier_lock.py tests/unit/infra/test_infra.py \
  tests/unit/carrier_loop/test_carrier_loop.py
ECO_MODEL_TESTS = tests/model/test_carrier_lock.py
CI_ECO_CHECKS ?= lock,design
ci-eco:
	$(MAKE) --no-print-directory eco-source
	@mkdir -p $(CI_OUT)/eco
	@for test in $(ECO_UNIT_TESTS); do \
	  echo "eco unit: $$test"; \
	  $(PYTHON) $(ECO_SOURCE)/$$test --work $(CI_OUT)/eco/$$(basename $$test .py) --simulator "$(SIMULATE_UNIT)" \
	    > $(CI_OUT)/eco/$$(basename $$test .py).log 2>&1 || { tail -30 $(CI_OUT)/eco/$$(basename $$test .py).log; exit 1; }; \
	  tail -1 $(CI_OUT)/eco/$$(basename $$test .py).log; \
	done
	@for test in $(ECO_MODEL_TESTS); do echo "eco model: $$test"; (cd $(ECO_SOURCE) && $(PYTHON) $$test) || exit 1; done
	signoff run signoff/demod_eco.toml --only $(CI_ECO_CHECKS) --out $(CI_OUT)/signoff_eco

# The spare ECO built on release 1.2's routed block, its cluster measure and
# the own checks on their bad inputs, and its frozen check
CI_SPARE_CHECKS ?= lock,design,frozen
ci-spare:
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory spare
	$(MAKE) --no-print-directory test-spare-measure test-spare-checks
	signoff run signoff/demod_spare.toml --only $(CI_SPARE_CHECKS) --out $(CI_OUT)/signoff_spare

# Release 2.0: the gated RTL's lock and design checks and the gate reset check
# of its synthesized netlist. Its flow through placement, early sign-off and
# equivalence were given up for release 3.0's, which runs the same flow
# scripts at the 150 MHz grade. Routing, spares and the frozen check of its
# pins are left to make signoff, to keep CI short. Its testbench runs there
# too: release 2.1's bench in ci-metal runs the same twelve runs on its RTL
# with one patch more.
CI_LP_CHECKS ?= lock,design
ci-lp:
	$(MAKE) --no-print-directory lp-source
	signoff run signoff/demod_lp.toml --only $(CI_LP_CHECKS) --out $(CI_OUT)/signoff_lp
	$(MAKE) --no-print-directory lp-gate-resets

# Release 2.1: model tests, lock and design of its patched copy (its testbench
# no longer matches the committed cases), and the GDS comparison on its own
# bad inputs. The metal stage, its frozen check and the
# comparison of the real layouts need release 2.0's routed block, so they are
# left to make signoff.
CI_METAL_CHECKS ?= lock,design
METAL_MODEL_TESTS = tests/model/test_lock_lost.py tests/model/test_carrier_lock.py
ci-metal:
	$(MAKE) --no-print-directory metal-source
	@for test in $(METAL_MODEL_TESTS); do echo "metal model: $$test"; (cd $(METAL_SOURCE) && $(PYTHON) $$test) || exit 1; done
	signoff run signoff/demod_metal.toml --only $(CI_METAL_CHECKS) --out $(CI_OUT)/signoff_metal
	$(MAKE) --no-print-directory test-metal-gds-compare

# Release 3.0: lock, design and testbench of the 150 MHz grade's patched copy,
# its flow through detailed placement with the floorplan check, the gate reset
# check, early sign-off and equivalence of the placed netlist. Routing,
# spares, the frozen check and the first placement of release 2.1's RTL are
# left to make signoff.
CI_SPEED_CHECKS ?= lock,design,bench
CI_SPEED = $(MAKE) --no-print-directory SPEED_PIN_DEF=$(SPARE_BUILD)/9_final.def
ci-speed:
	$(CI_SPEED) speed-source
	signoff run signoff/demod_150.toml --only $(CI_SPEED_CHECKS) --out $(CI_OUT)/signoff_150
	$(CI_SPEED) speed-place
	$(CI_SPEED) speed-gate-resets
	$(CI_SPEED) speed-early EARLY_OUT=$(CI_OUT)/early_150
	$(CI_SPEED) speed-equivalence

# Release 4.0: lock, design and testbench of the derivative's patched copy,
# its flow through detailed placement in its own outline with the floorplan
# check (pin order against release 1.3's pins, which release 2.0 keeps), the
# gate reset check and early sign-off. Routing, spares and the frozen check
# are left to make signoff.
CI_DERIVATIVE_CHECKS ?= lock,design,bench
CI_DERIVATIVE = $(MAKE) --no-print-directory DERIVATIVE_ORDER_DEF=$(SPARE_BUILD)/9_final.def
ci-derivative:
	$(CI_DERIVATIVE) derivative-source
	signoff run signoff/demod_4sram.toml --only $(CI_DERIVATIVE_CHECKS) --out $(CI_OUT)/signoff_4sram
	$(CI_DERIVATIVE) derivative-place
	$(CI_DERIVATIVE) derivative-gate-resets
	$(CI_DERIVATIVE) derivative-early EARLY_OUT=$(CI_OUT)/early_4sram

# Release 2.3: the model's tests, the committed cases against its model, the
# unit tests of the estimate and those of the fill on the three delivered
# releases' sources; its lock, design and testbench run in
# ci-bench. The ECO itself needs release 2.1's routed block, so it is left to
# make signoff.
SNR_MODEL_TESTS = tests/model/test_snr_estimate.py tests/model/test_cases.py tests/model/test_dummy_flush.py
ci-snr:
	$(MAKE) --no-print-directory snr-source
	@for test in $(SNR_MODEL_TESTS); do echo "snr model: $$test"; (cd $(SNR_SOURCE) && $(PYTHON) $$test) || exit 1; done
	$(MAKE) --no-print-directory snr-unit-tests
	$(MAKE) --no-print-directory dummy-flush-unit-tests
	$(MAKE) --no-print-directory test-snr-macros
