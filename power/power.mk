# Power tables of the sign-off power runs

POWER_BUILD ?= build/power
POWER_SIGNOFF ?= $(SIGNOFF_SPARE_OUT)
POWER_NETLIST ?= $(SPARE_BUILD)/9_final.v
POWER_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_SRAM_LIBERTY = $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(master)_typ_1p20V_25C.lib)
POWER_INPUTS = --signoff $(POWER_SIGNOFF) --netlist $(POWER_NETLIST) --liberty $(POWER_LIBERTY) \
  --macro-liberty $(POWER_SRAM_LIBERTY) --banks power/banks.tsv --counts $(POWER_BUILD)/counts.json

.PHONY: power-counts power-tables test-power-tables

# Count the bank load conditions over the workload
power-counts: $(ECO_SOURCE)/applied
	$(PYTHON) power/workload_counts.py --banks power/banks.tsv --design $(ECO_DESIGN_JSON) \
	  --simulator "$(SIMULATE_MONITORED)" --work $(POWER_BUILD)/workload --out $(POWER_BUILD)/counts.json

# Write the specification's power tables
power-tables: power-counts
	$(PYTHON) power/tables.py $(POWER_INPUTS) --out doc

# Check that the tables fail on a wrong total
test-power-tables: power-counts
	$(PYTHON) tests/power/test_tables.py $(POWER_INPUTS) --work $(POWER_BUILD)/test

# Release 2.0 against release 1.3
POWER_LP_SIGNOFF ?= $(SIGNOFF_LP_OUT)
POWER_LP_NETLIST ?= $(LP_SPARE_BUILD)/9_final.v
POWER_LP_INPUTS = --signoff $(POWER_LP_SIGNOFF) --netlist $(POWER_LP_NETLIST) \
  --before-signoff $(POWER_SIGNOFF) --before-netlist $(POWER_NETLIST) --liberty $(POWER_LIBERTY) \
  --macro-liberty $(POWER_SRAM_LIBERTY) --banks power/banks.tsv --counts $(POWER_BUILD)/counts.json \
  --gates lp/gates.tsv --gate-counts $(POWER_BUILD)/gate_counts.json

.PHONY: power-gate-counts power-tables-lp test-power-tables-lp

# Count the gate enables over the workload on the gated RTL
power-gate-counts: lp-source
	$(PYTHON) power/workload_counts.py --gates lp/gates.tsv --design $(LP_DESIGN) \
	  --simulator "$(SIMULATE_MONITORED)" --work $(POWER_BUILD)/gate_workload --out $(POWER_BUILD)/gate_counts.json

# Write release 2.0's tables beside release 1.3's
power-tables-lp: power-counts power-gate-counts
	$(PYTHON) power/tables.py $(POWER_LP_INPUTS) --prefix power_lp_ --out doc

# Check that the tables fail on a planned bank without its gate and on a stray tier buffer
test-power-tables-lp: power-counts power-gate-counts
	$(PYTHON) tests/power/test_release.py $(POWER_LP_INPUTS) --work $(POWER_BUILD)/test_lp
