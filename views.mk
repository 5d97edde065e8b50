# Hand-off views

# This file is included ahead of the flow's own variables, and make reads
# prerequisites at once, so the routed files are named here in full.
BUILD ?= build/flow
VIEW_DEF = $(BUILD)/9_final.def
VIEW_GDS = $(BUILD)/final.gds
VIEWS = build/views
VIEW_THREADS ?= 4
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES = func shift
VIEW_FILES = $(VIEWS)/demod.gds $(VIEWS)/demod.lef $(VIEWS)/demod.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/demod_$(corner).lib $(VIEWS)/demod_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/demod_$(mode).sdc)
VIEW_ENV = FLOW_OUT=$(BUILD) VIEWS_OUT=$(VIEWS) VIEW_THREADS=$(VIEW_THREADS)

.PHONY: views check-views test-views
views: $(VIEW_FILES)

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

# Parasitics and timing model, one session a corner
$(VIEWS)/demod_%.lib $(VIEWS)/demod_%.spef: $(VIEW_DEF) flow/views.tcl constraints/demod_func.sdc | $(VIEWS)/scratch
	VIEW_CORNER=$* $(VIEW_ENV) $(LAYOUT) flow/views.tcl > $(VIEWS)/timing_$*.log 2>&1 \
	  || { tail -20 $(VIEWS)/timing_$*.log; exit 1; }
	@grep '^views:' $(VIEWS)/timing_$*.log

# Stand-alone constraints with the measured latencies
$(VIEWS)/demod_%.sdc: constraints/demod_%.sdc flow/view_constraints.tcl \
  $(VIEWS)/demod_slow_1p08V_125C.lib $(VIEWS)/demod_fast_1p32V_m40C.lib
	VIEW_MODE=$* $(VIEW_ENV) $(LAYOUT) flow/view_constraints.tcl > $(VIEWS)/constraints_$*.log 2>&1 \
	  || { tail -20 $(VIEWS)/constraints_$*.log; exit 1; }
	@grep '^constraints:' $(VIEWS)/constraints_$*.log

# Check of the views
check-views: views
	$(PYTHON) scripts/check_views.py --views $(VIEWS) --top $(TOP) \
	  --corners $(VIEW_CORNERS) --modes $(VIEW_MODES)

test-views:
	$(PYTHON) tests/views/test_check_views.py --work $(VIEWS)/test
