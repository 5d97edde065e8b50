# Hand-off views

# This file is included ahead of the flow's own variables, and make reads
# prerequisites at once, so the routed files are named here in full.
BUILD ?= build/flow
VIEW_DEF = $(BUILD)/9_final.def
VIEW_GDS = $(BUILD)/final.gds
VIEWS ?= build/views
VIEW_THREADS ?= 4
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES = func shift
VIEW_LATENCIES = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/scratch/latency_$(mode)_$(corner).tcl))
VIEW_FILES = $(VIEWS)/demod.gds $(VIEWS)/demod.lef $(VIEWS)/demod.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/demod_$(corner).lib $(VIEWS)/demod_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/demod_$(mode).sdc)
VIEW_ENV = FLOW_OUT=$(BUILD) VIEWS_OUT=$(VIEWS) VIEW_THREADS=$(VIEW_THREADS)

.PHONY: views check-views test-views check-view-timing pin-table
views: $(VIEW_FILES) $(VIEW_LATENCIES)

$(VIEWS)/scratch:
	@mkdir -p $@

# Layout and netlist as routed
$(VIEWS)/demod.gds: $(VIEW_GDS) | $(VIEWS)/scratch
	cp $(VIEW_GDS) $@

$(VIEWS)/demod.v: $(VIEW_DEF) | $(VIEWS)/scratch
	cp $(BUILD)/9_final.v $@

# Abstract with pins, obstructions and supply pins
$(VIEWS)/demod.lef: $(VIEW_DEF) flow/view_abstract.tcl | $(VIEWS)/scratch
	$(VIEW_ENV) $(LAYOUT) flow/view_abstract.tcl > $(VIEWS)/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS)/abstract.log; exit 1; }
	@grep '^abstract:' $(VIEWS)/abstract.log

# Nominal parasitics, with the extractor that sign-off times with
$(VIEWS)/scratch/nominal.spef: $(VIEW_DEF) flow/view_extract.tcl | $(VIEWS)/scratch
	$(VIEW_ENV) $(EXTRACT) flow/view_extract.tcl > $(VIEWS)/extract.log 2>&1 \
	  || { tail -20 $(VIEWS)/extract.log; exit 1; }
	@grep '^extract:' $(VIEWS)/extract.log

# Parasitics and timing model, one session a corner
$(VIEWS)/demod_%.lib $(VIEWS)/demod_%.spef: $(VIEWS)/scratch/nominal.spef $(VIEW_DEF) flow/views.tcl $(FUNC_SDC)
	VIEW_CORNER=$* $(VIEW_ENV) $(LAYOUT) flow/views.tcl > $(VIEWS)/timing_$*.log 2>&1 \
	  || { tail -20 $(VIEWS)/timing_$*.log; exit 1; }
	@grep '^views:' $(VIEWS)/timing_$*.log

# Clock arrival that the port budgets count from, one session a mode and corner
define view_latency
$(VIEWS)/scratch/latency_$(1)_$(2).tcl: $(VIEWS)/demod_$(2).spef flow/view_latency.tcl constraints/demod_$(1).sdc
	VIEW_MODE=$(1) VIEW_CORNER=$(2) $$(VIEW_ENV) $$(LAYOUT) flow/view_latency.tcl > $(VIEWS)/latency_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(VIEWS)/latency_$(1)_$(2).log; exit 1; }
	@grep '^latency:' $(VIEWS)/latency_$(1)_$(2).log
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_latency,$(mode),$(corner)))))

# Stand-alone constraints with the measured latencies
$(VIEWS)/demod_%.sdc: constraints/demod_%.sdc flow/view_constraints.tcl \
  $(VIEWS)/scratch/latency_%_slow_1p08V_125C.tcl $(VIEWS)/scratch/latency_%_fast_1p32V_m40C.tcl
	VIEW_MODE=$* $(VIEW_ENV) $(LAYOUT) flow/view_constraints.tcl > $(VIEWS)/constraints_$*.log 2>&1 \
	  || { tail -20 $(VIEWS)/constraints_$*.log; exit 1; }
	@grep '^constraints:' $(VIEWS)/constraints_$*.log

# Check of the views
check-views: views
	$(PYTHON) scripts/check_views.py --views $(VIEWS) --top $(TOP) \
	  --corners $(VIEW_CORNERS) --modes $(VIEW_MODES) --layout "$(LAYOUT)" --work $(VIEWS)/check

test-views:
	$(PYTHON) tests/views/test_check_views.py --work $(VIEWS)/test --layout "$(LAYOUT)"

# Routed netlist timed from the views, against the sign-off run of the same DEF
VIEW_SIGNOFF ?= $(SIGNOFF_OUT)
VIEW_TOLERANCE_PS ?= 5
check-view-timing: views
	$(PYTHON) scripts/view_timing.py --views $(VIEWS) --signoff $(VIEW_SIGNOFF) --def $(VIEW_DEF) \
	  --layout "$(LAYOUT)" --modes $(VIEW_MODES) --tolerance-ps $(VIEW_TOLERANCE_PS) --work $(VIEWS)/timing

# Pin table of the routed DEF, included by the integration notes
PIN_TABLE ?= doc/pin_table.inc
pin-table: $(VIEW_DEF) scripts/pin_table.py
	$(PYTHON) scripts/pin_table.py --def $(VIEW_DEF) > $(PIN_TABLE).new
	mv $(PIN_TABLE).new $(PIN_TABLE)
	@grep -c '^   \* - ``' $(PIN_TABLE) | sed 's/^/pin table: rows /'
