# Power tables of release 1.3's sign-off power run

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
