# VERONICA-DEMOD build

include tools/tools.mk
.DEFAULT_GOAL := all

PYTHON ?= python3
DESIGN_JSON ?= design.json
BUILD ?= build/flow
SYNTH_DIR = $(BUILD)/synth
STAMPS = $(BUILD)/stamps

TOP := $(shell $(PYTHON) -c "import json; print(json.load(open('$(DESIGN_JSON)'))['top'])")
RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
ifeq ($(strip $(RTL_FILES)),)
$(error no RTL file list in $(DESIGN_JSON))
endif

FUNC_SDC = constraints/demod_func.sdc
SHIFT_SDC = constraints/demod_shift.sdc
FLOW_COMMON = flow/libraries.tcl flow/settings.tcl flow/supplies.tcl
NETLIST = $(SYNTH_DIR)/$(TOP).v
PLACED_DEF = $(BUILD)/5_detail_place.def
PICTURE = runs/placement.png

export FLOW_OUT = $(BUILD)

.PHONY: all synth floorplan place check-floorplan test-floorplan picture equivalence early tool-versions FORCE
all: place

# Record input content, so that a stage runs again only when its inputs change
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

$(STAMPS)/synth.sha: FORCE
	$(call content_stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(DESIGN_JSON))
$(STAMPS)/floorplan.sha: FORCE
	$(call content_stamp,flow/floorplan.tcl $(FLOW_COMMON) $(FUNC_SDC),FLOOR_CELL_AREA=$(FLOOR_CELL_AREA))
$(STAMPS)/scan_swap.sha: FORCE
	$(call content_stamp,flow/scan_swap.tcl $(FLOW_COMMON))
$(STAMPS)/global_place.sha: FORCE
	$(call content_stamp,flow/global_place.tcl $(FLOW_COMMON) $(FUNC_SDC))
$(STAMPS)/scan_stitch.sha: FORCE
	$(call content_stamp,flow/scan_stitch.tcl $(FLOW_COMMON))
$(STAMPS)/detail_place.sha: FORCE
	$(call content_stamp,flow/detail_place.tcl $(FLOW_COMMON) $(FUNC_SDC))
$(STAMPS)/report_placed.sha: FORCE
	$(call content_stamp,flow/report_placed.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SHIFT_SDC))

# Synthesis
synth: $(NETLIST)
$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: $(TOP) from $(words $(RTL_FILES)) files"
	DESIGN_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=4 SYNTH_SDC=$(FUNC_SDC) \
	  RTL_FILES="$(RTL_FILES)" $(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/synth.log

# Floorplan, macros, pins and grid
floorplan: $(BUILD)/1_floorplan.odb
$(BUILD)/1_floorplan.odb: $(NETLIST) $(STAMPS)/floorplan.sha
	NETLIST=$(NETLIST) $(LAYOUT_STRICT) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 \
	  || { tail -20 $(BUILD)/floorplan.log; exit 1; }
	@grep '^floorplan:' $(BUILD)/floorplan.log

# Scan swap, placement and chain stitching
$(BUILD)/2_scan_swap.odb: $(BUILD)/1_floorplan.odb $(STAMPS)/scan_swap.sha
	$(LAYOUT) flow/scan_swap.tcl > $(BUILD)/scan_swap.log 2>&1 || { tail -20 $(BUILD)/scan_swap.log; exit 1; }
	@grep '^scan swap:' $(BUILD)/scan_swap.log

$(BUILD)/3_global_place.odb: $(BUILD)/2_scan_swap.odb $(STAMPS)/global_place.sha
	$(LAYOUT) flow/global_place.tcl > $(BUILD)/global_place.log 2>&1 || { tail -20 $(BUILD)/global_place.log; exit 1; }
	@grep '^global placement:' $(BUILD)/global_place.log

$(BUILD)/4_scan_stitch.odb: $(BUILD)/3_global_place.odb $(STAMPS)/scan_stitch.sha
	$(LAYOUT) flow/scan_stitch.tcl > $(BUILD)/scan_stitch.log 2>&1 || { tail -20 $(BUILD)/scan_stitch.log; exit 1; }
	@grep '^scan stitch:' $(BUILD)/scan_stitch.log

$(PLACED_DEF): $(BUILD)/4_scan_stitch.odb $(STAMPS)/detail_place.sha
	$(LAYOUT) flow/detail_place.tcl > $(BUILD)/detail_place.log 2>&1 || { tail -20 $(BUILD)/detail_place.log; exit 1; }
	@grep '^detailed placement:' $(BUILD)/detail_place.log

$(BUILD)/reports/placed_%.rpt: $(PLACED_DEF) $(STAMPS)/report_placed.sha
	SIGNOFF_MODE=$* $(LAYOUT) flow/report_placed.tcl > $(BUILD)/report_$*.log 2>&1 || { tail -20 $(BUILD)/report_$*.log; exit 1; }
	@grep '^placed timing:' $(BUILD)/report_$*.log

place: $(BUILD)/reports/placed_func.rpt $(BUILD)/reports/placed_shift.rpt

# Floorplan and scan targets
check-floorplan: $(PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py --floorplan-def $(BUILD)/1_floorplan.def --placed-def $(PLACED_DEF) --settings flow/settings.tcl

test-floorplan:
	$(PYTHON) tests/floorplan/test_check_floorplan.py

# Layout picture
picture: $(PICTURE)
$(PICTURE): $(PLACED_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ PICTURE_RESOLUTION=3.5 \
	  openroad -exit -no_init flow/picture.tcl

# Equivalence of the placed netlist with the RTL
equivalence: $(PLACED_DEF)
	$(PYTHON) tools/equivalence_job.py --top $(TOP) --netlist $(BUILD)/5_detail_place.v \
	  --stages $(SYNTH_DIR)/stages --work $(BUILD)/equivalence --reference "$(SYNTH_REFERENCE)" \
	  --checker "$(EQUIVALENCE)" $(RTL_FILES)

# Early sign-off on the placed layout
EARLY_OUT ?=
early: $(PLACED_DEF)
	signoff run signoff/demod.toml --early $(PLACED_DEF) $(if $(EARLY_OUT),--out $(EARLY_OUT))

tool-versions:
	@$(TOOL_VERSIONS)
