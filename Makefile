# VERONICA-DEMOD build

include tools/tools.mk
include ci.mk
include views.mk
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

FUNC_SDC ?= constraints/demod_func.sdc
export FUNC_SDC
SHIFT_SDC = constraints/demod_shift.sdc
FLOW_COMMON = flow/libraries.tcl flow/settings.tcl flow/supplies.tcl flow/wire_rc.tcl
NETLIST = $(SYNTH_DIR)/$(TOP).v
PLACED_DEF = $(BUILD)/5_detail_place.def
PICTURE = runs/placement.png
ROUTE_COMMON = flow/corners.tcl flow/settings.tcl flow/supplies.tcl flow/wire_rc.tcl
FINAL_DEF = $(BUILD)/9_final.def
FINAL_GDS = $(BUILD)/final.gds
LAYOUT_PICTURE = runs/layout.png
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS ?= RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export SRAM_MASTERS

export FLOW_OUT = $(BUILD)

# Outline frozen at RTL freeze (RTL of commit 62aebc8): its synthesized cell area
export FLOOR_CELL_AREA ?= 574978

# Pins of a frozen layout to keep, for a layout built again (release 2.0)
export FLOOR_PIN_DEF ?=

# Floorplan script, and a frozen layout whose pin order a new outline keeps
# (release 4.0)
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
export FLOOR_ORDER_DEF ?=

.PHONY: all synth floorplan place cts route final gds check-floorplan test-floorplan picture equivalence early tool-versions FORCE
all: place gds checks $(LAYOUT_PICTURE)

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
	$(call content_stamp,$(FLOORPLAN_SCRIPT) $(FLOW_COMMON) $(FUNC_SDC) $(FLOOR_PIN_DEF) $(FLOOR_ORDER_DEF),FLOOR_CELL_AREA=$(FLOOR_CELL_AREA) FLOOR_PIN_DEF=$(FLOOR_PIN_DEF)$(if $(FLOOR_ORDER_DEF), FLOOR_ORDER_DEF=$(FLOOR_ORDER_DEF)))
$(STAMPS)/scan_swap.sha: FORCE
	$(call content_stamp,flow/scan_swap.tcl $(FLOW_COMMON))
$(STAMPS)/global_place.sha: FORCE
	$(call content_stamp,flow/global_place.tcl flow/reset_roots.tcl $(FLOW_COMMON) $(FUNC_SDC))
$(STAMPS)/scan_stitch.sha: FORCE
	$(call content_stamp,flow/scan_stitch.tcl $(FLOW_COMMON))
$(STAMPS)/reset_tree.sha: FORCE
	$(call content_stamp,flow/reset_tree.tcl flow/reset_roots.tcl $(FLOW_COMMON))
$(STAMPS)/detail_place.sha: FORCE
	$(call content_stamp,flow/detail_place.tcl $(FLOW_COMMON) $(FUNC_SDC))
$(STAMPS)/report_placed.sha: FORCE
	$(call content_stamp,flow/report_placed.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SHIFT_SDC))
$(STAMPS)/clock_tree.sha: FORCE
	$(call content_stamp,flow/clock_tree.tcl $(ROUTE_COMMON) $(FUNC_SDC) $(SHIFT_SDC))
$(STAMPS)/shift_hold.sha: FORCE
	$(call content_stamp,flow/shift_hold.tcl $(ROUTE_COMMON) $(SHIFT_SDC))
$(STAMPS)/global_route.sha: FORCE
	$(call content_stamp,flow/global_route.tcl $(ROUTE_COMMON) $(FUNC_SDC))
$(STAMPS)/route_shift_hold.sha: FORCE
	$(call content_stamp,flow/route_shift_hold.tcl $(ROUTE_COMMON) $(SHIFT_SDC))
$(STAMPS)/detail_route.sha: FORCE
	$(call content_stamp,flow/detail_route.tcl $(ROUTE_COMMON) $(FUNC_SDC))
$(STAMPS)/finish.sha: FORCE
	$(call content_stamp,flow/finish.tcl $(ROUTE_COMMON) $(FUNC_SDC))
$(STAMPS)/merge_gds.sha: FORCE
	$(call content_stamp,flow/merge_gds.py)

# Synthesis
synth: $(NETLIST)
$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: $(TOP) from $(words $(RTL_FILES)) files"
	DESIGN_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=4 SYNTH_SDC=$(FUNC_SDC) \
	  RTL_FILES="$(RTL_FILES)" $(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/synth.log

# Size of each unit, synthesized alone, for the specification's size table
SIZE_BUILD ?= build/docs/size

.PHONY: unit-size
unit-size:
	@mkdir -p $(SIZE_BUILD)
	$(PYTHON) scripts/unit_size.py --design $(DESIGN_JSON) --sdc $(FUNC_SDC) \
	  --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --work $(SIZE_BUILD) --threads 4 --synthesize "$(SYNTHESIZE)" > $(SIZE_BUILD)/unit_size.rst
	@echo "unit-size: tables in $(SIZE_BUILD)/unit_size.rst"

# Size of the units that the ECO changes, each synthesized alone before and
# after the change, and of the flat block
ECO_DESIGN_JSON = designs/demod_eco.json
.PHONY: unit-size-eco
unit-size-eco: eco-source
	@mkdir -p $(SIZE_BUILD)_eco
	$(PYTHON) scripts/unit_size.py --before $(DESIGN_JSON) --design $(ECO_DESIGN_JSON) --sdc $(FUNC_SDC) \
	  --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --work $(SIZE_BUILD)_eco --threads 4 --synthesize "$(SYNTHESIZE)" > $(SIZE_BUILD)_eco/unit_size_eco.rst
	cp $(SIZE_BUILD)_eco/unit_size_eco.rst doc/unit_size_eco.inc
	@cat doc/unit_size_eco.inc

# Floorplan, macros, pins and grid
floorplan: $(BUILD)/1_floorplan.odb
$(BUILD)/1_floorplan.odb: $(NETLIST) $(STAMPS)/floorplan.sha
	NETLIST=$(NETLIST) $(LAYOUT_STRICT) $(FLOORPLAN_SCRIPT) > $(BUILD)/floorplan.log 2>&1 \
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

# Reset trees, built by placement from each synchronizer
$(BUILD)/4_reset_tree.odb: $(BUILD)/4_scan_stitch.odb $(STAMPS)/reset_tree.sha
	$(LAYOUT) flow/reset_tree.tcl > $(BUILD)/reset_tree.log 2>&1 || { tail -20 $(BUILD)/reset_tree.log; exit 1; }
	@grep '^reset tree:' $(BUILD)/reset_tree.log

$(PLACED_DEF): $(BUILD)/4_reset_tree.odb $(STAMPS)/detail_place.sha
	$(LAYOUT) flow/detail_place.tcl > $(BUILD)/detail_place.log 2>&1 || { tail -20 $(BUILD)/detail_place.log; exit 1; }
	@grep '^detailed placement:' $(BUILD)/detail_place.log

$(BUILD)/reports/placed_%.rpt: $(PLACED_DEF) $(STAMPS)/report_placed.sha
	SIGNOFF_MODE=$* $(LAYOUT) flow/report_placed.tcl > $(BUILD)/report_$*.log 2>&1 || { tail -20 $(BUILD)/report_$*.log; exit 1; }
	@grep '^placed timing:' $(BUILD)/report_$*.log

place: $(BUILD)/reports/placed_func.rpt $(BUILD)/reports/placed_shift.rpt

# Clock and reset trees, with repair at both corners
cts: $(BUILD)/6_clock_tree.odb
$(BUILD)/6_clock_tree.odb: $(PLACED_DEF) $(STAMPS)/clock_tree.sha
	$(LAYOUT) flow/clock_tree.tcl > $(BUILD)/clock_tree.log 2>&1 || { tail -20 $(BUILD)/clock_tree.log; exit 1; }
	@grep '^clock tree:' $(BUILD)/clock_tree.log

# Hold repair of the scan shift paths
$(BUILD)/6_shift_hold.odb: $(BUILD)/6_clock_tree.odb $(STAMPS)/shift_hold.sha
	$(LAYOUT) flow/shift_hold.tcl > $(BUILD)/shift_hold.log 2>&1 || { tail -20 $(BUILD)/shift_hold.log; exit 1; }
	@grep '^shift hold:' $(BUILD)/shift_hold.log

# Global routing, repair, antennas and fill
$(BUILD)/7_global_route.odb: $(BUILD)/6_shift_hold.odb $(STAMPS)/global_route.sha
	$(LAYOUT) flow/global_route.tcl > $(BUILD)/global_route.log 2>&1 || { tail -20 $(BUILD)/global_route.log; exit 1; }
	@grep '^global route:' $(BUILD)/global_route.log

# Hold repair of the scan shift paths on the global routes
$(BUILD)/7_route_shift_hold.odb: $(BUILD)/7_global_route.odb $(STAMPS)/route_shift_hold.sha
	$(LAYOUT) flow/route_shift_hold.tcl > $(BUILD)/route_shift_hold.log 2>&1 || { tail -20 $(BUILD)/route_shift_hold.log; exit 1; }
	@grep '^route shift hold:' $(BUILD)/route_shift_hold.log

# Detailed routing
route: $(BUILD)/8_detail_route.odb
$(BUILD)/8_detail_route.odb: $(BUILD)/7_route_shift_hold.odb $(STAMPS)/detail_route.sha
	$(LAYOUT) flow/detail_route.tcl > $(BUILD)/detail_route.log 2>&1 || { tail -20 $(BUILD)/detail_route.log; exit 1; }
	@grep '^detailed route:' $(BUILD)/detail_route.log

# Final database, DEF, netlist and parasitics
final: $(FINAL_DEF)
$(FINAL_DEF): $(BUILD)/8_detail_route.odb $(STAMPS)/finish.sha
	$(LAYOUT) flow/finish.tcl > $(BUILD)/finish.log 2>&1 || { tail -20 $(BUILD)/finish.log; exit 1; }
	@grep '^final:' $(BUILD)/finish.log

# GDS merged from the kit's cell and SRAM layouts
gds: $(FINAL_GDS)
$(FINAL_GDS): $(FINAL_DEF) $(STAMPS)/merge_gds.sha
	$(PYTHON) flow/merge_gds.py --def $(FINAL_DEF) --top $(TOP) --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(master).lef) \
	  --gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	    $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(master).gds) \
	  --out $@

# Checks of the routed layout
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(master).lef)
SLOW_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(master)_slow_1p08V_125C.lib)

.PHONY: checks check-clocks check-resets check-reset-trees test-reset-trees check-utilization feed-points signoff signoff-drc-extra
checks: check-clocks check-resets check-reset-trees check-utilization

# Spare list of the checks
# Only the command line of spare-checks sets these. Every recipe passes the
# list on, empty when there are no spares, so that a list left in the
# environment never turns the spare rule on.
CHECK_SPARE_LIST =
CHECK_SPARE_DEF =
CHECK_SPARES = $(if $(CHECK_SPARE_LIST),--spares $(CHECK_SPARE_LIST) --spare-def $(CHECK_SPARE_DEF))

check-clocks: $(FINAL_DEF)
	CHECK_SPARE_LIST='$(CHECK_SPARE_LIST)' CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(BUILD)/9_final.spef \
	  $(LAYOUT) scripts/check_clocks.tcl \
	  > $(BUILD)/check_clocks.log 2>&1 || { grep '^check clocks' $(BUILD)/check_clocks.log; tail -3 $(BUILD)/check_clocks.log; exit 1; }
	@grep '^check clocks:' $(BUILD)/check_clocks.log

# The clock check's reading of gated sinks, on spoiled copies of release
# 1.2's routed layout
GATED_SINKS_WORK ?= build/clocks/test
.PHONY: test-gated-sinks
test-gated-sinks:
	$(PYTHON) tests/clocks/test_gated_sinks.py --build $(ECO_BUILD) --layout "$(LAYOUT)" --work $(GATED_SINKS_WORK)

# SRAM clock arrivals against their capture and launch flops, on the routed
# DEF with a sign-off run's parasitics, or on any saved stage with
# MACRO_CLOCKS_PARASITICS empty, which times it on placement estimates
MACRO_CLOCKS_LAYOUT ?= $(FINAL_DEF)
MACRO_CLOCKS_PARASITICS ?= $(SIGNOFF_OUT)/parasitics
.PHONY: macro-clocks
macro-clocks:
	MACRO_CLOCKS_LAYOUT=$(MACRO_CLOCKS_LAYOUT) MACRO_CLOCKS_PARASITICS=$(MACRO_CLOCKS_PARASITICS) \
	  $(LAYOUT) scripts/macro_clocks.tcl > $(BUILD)/macro_clocks.log 2>&1 \
	  || { tail -3 $(BUILD)/macro_clocks.log; exit 1; }
	@sed -n '/^macro clocks: /,$$p' $(BUILD)/macro_clocks.log

check-resets: $(FINAL_DEF)
	$(PYTHON) scripts/check_resets.py --netlist $(BUILD)/9_final.v --liberty $(SLOW_LIBERTY) $(CHECK_SPARES)

# Clock gate enables against the resets of the flops behind them, on the
# synthesized netlist unless GATE_NETLIST names another
GATE_NETLIST ?= $(NETLIST)
.PHONY: check-gate-resets check-gate-resets-final test-gate-resets
check-gate-resets: $(GATE_NETLIST)
	$(PYTHON) scripts/check_gate_resets.py --netlist $(GATE_NETLIST) --liberty $(SLOW_LIBERTY)

check-gate-resets-final: $(FINAL_DEF)
	$(MAKE) --no-print-directory check-gate-resets GATE_NETLIST=$(BUILD)/9_final.v

# The gate check on its own bad inputs, and on release 1.3, whose estimator
# gate opens without the reset
GATE_TEST_NETLIST ?= $(SPARE_BUILD)/9_final.v
GATE_TEST_WORK ?= build/gates/test
test-gate-resets:
	$(PYTHON) tests/gates/test_check_gate_resets.py --netlist $(GATE_TEST_NETLIST) --liberty $(SLOW_LIBERTY) \
	  --work $(GATE_TEST_WORK)

# Reset tree depth and release timing, by default of this build's routed layout
RESET_TREE_DEF ?= $(FINAL_DEF)
RESET_TREE_SPEF ?= $(BUILD)/9_final.spef
RESET_TREE_LOG ?= $(BUILD)/check_reset_trees.log
check-reset-trees: $(RESET_TREE_DEF)
	@mkdir -p $(dir $(RESET_TREE_LOG))
	CHECK_SPARE_LIST='$(CHECK_SPARE_LIST)' CHECK_DEF=$(RESET_TREE_DEF) CHECK_SPEF=$(RESET_TREE_SPEF) \
	  $(LAYOUT) scripts/check_reset_trees.tcl \
	  > $(RESET_TREE_LOG) 2>&1 || { grep '^check reset trees' $(RESET_TREE_LOG); tail -3 $(RESET_TREE_LOG); exit 1; }
	@grep '^check reset trees:' $(RESET_TREE_LOG)
	@grep -q '^check reset trees: passed' $(RESET_TREE_LOG)

test-reset-trees:
	$(PYTHON) tests/reset_trees/test_check_reset_trees.py --work build/reset_trees/test --layout "$(LAYOUT)"

# Assertion of the crossing reset copies, timed through the clear arcs of the
# registers that they clear into the other clock, with a routed layout's
# sign-off parasitics, in both modes, one corner a session. Arguments: name,
# DEF, sign-off folder, func SDC, output folder, SRAM masters and the
# registers that must be timed. Every mode and corner runs before a failure
# ends the target.
RESET_ASSERT_CORNERS = slow_1p08V_125C fast_1p32V_m40C
RESET_ASSERT_SHIFT_SDC = constraints/demod_shift.sdc
RESET_ASSERT_THREADS ?= 4
define reset_assert
	@status=0; \
	for mode_sdc in func:$(4) shift:$(RESET_ASSERT_SHIFT_SDC); do \
	  mode=$${mode_sdc%%:*}; sdc=$${mode_sdc#*:}; out=$(5)/$$mode; mkdir -p $$out; \
	  for corner in $(RESET_ASSERT_CORNERS); do \
	    echo "$(1) reset assert: $$mode $$corner"; \
	    if RESET_ASSERT_CORNER=$$corner RESET_ASSERT_DEF=$(2) RESET_ASSERT_SPEF=$(3)/parasitics/$$corner.spef \
	        RESET_ASSERT_SDC=$$sdc RESET_ASSERT_OUT=$$out RESET_ASSERT_THREADS=$(RESET_ASSERT_THREADS) \
	        SRAM_MASTERS="$(6)" RESET_ASSERT_REQUIRED="$(7)" \
	        $(LAYOUT) scripts/reset_assert.tcl > $$out/$$corner.log 2>&1; then \
	      grep '^reset assert:' $$out/$$corner.log; \
	    else \
	      grep '^reset assert:' $$out/$$corner.log; tail -1 $$out/$$corner.log; \
	      echo "$(1) reset assert: $$mode $$corner failed"; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status
endef

# The reset assertion check on bad inputs, by default release 2.2's layout at
# the slow corner: a SPEF that is missing, a copy of the SDC with clk_core and
# clk_cfg squeezed to 2.5 and 5.0 ns and 2.5 ns of hold uncertainty, and a
# copy read by a clock it never reaches, with one required register that does
# not exist and one whose output stays in its own clock. Each case must fail
# with its own messages.
RESET_ASSERT_TEST ?= build/reset_assert/test
RESET_ASSERT_TEST_DEF ?= $(SNR_BUILD)/9_final.def
RESET_ASSERT_TEST_SIGNOFF ?= $(SIGNOFF_SNR_OUT)
RESET_ASSERT_TEST_CORNER = slow_1p08V_125C
RESET_ASSERT_TEST_SPEF = $(RESET_ASSERT_TEST_SIGNOFF)/parasitics/$(RESET_ASSERT_TEST_CORNER).spef
RESET_ASSERT_TEST_NO_PATH = RESET_ASSERT_COPIES="core u_core_crossing_reset.sync_stage2* rst_core_n clk_core clk_adc \
  cfg u_cfg_crossing_reset.sync_stage2* rst_cfg_n clk_cfg clk_core" \
  RESET_ASSERT_REQUIRED="core u_no_such_register* cfg u_csr.clear_again?0?*"
RESET_ASSERT_TEST_NO_PATH_MESSAGES = 'no path through the clears into clk_adc' 'matches no register' \
  'clear_again.0.* no setup or no hold path'
define reset_assert_case
	@echo "test reset assert: $(1)"
	@if RESET_ASSERT_CORNER=$(RESET_ASSERT_TEST_CORNER) RESET_ASSERT_DEF=$(RESET_ASSERT_TEST_DEF) \
	    RESET_ASSERT_SPEF=$(2) RESET_ASSERT_SDC=$(3) RESET_ASSERT_OUT=$(RESET_ASSERT_TEST)/$(1) \
	    RESET_ASSERT_THREADS=$(RESET_ASSERT_THREADS) $(4) \
	    $(LAYOUT) scripts/reset_assert.tcl > $(RESET_ASSERT_TEST)/$(1).log 2>&1; then \
	  echo "test reset assert: the $(1) case passed"; exit 1; \
	fi
	@for message in $(5); do \
	  line=$$(grep -m1 "reset assert: .*$$message" $(RESET_ASSERT_TEST)/$(1).log) \
	    || { echo "test reset assert: the $(1) case failed without '$$message'"; tail -5 $(RESET_ASSERT_TEST)/$(1).log; exit 1; }; \
	  echo "test reset assert: the $(1) case fails: $${line#*reset assert: }"; \
	done
endef

.PHONY: test-reset-assert
test-reset-assert:
	@rm -rf $(RESET_ASSERT_TEST)
	@mkdir -p $(RESET_ASSERT_TEST)
	sed -e 's/^create_clock -name clk_core -period 8.333 /create_clock -name clk_core -period 2.5 /' \
	  -e 's/^create_clock -name clk_cfg -period 16.666 -waveform {0 8.333} /create_clock -name clk_cfg -period 5.0 -waveform {0 2.5} /' \
	  -e 's/^set_clock_uncertainty -hold 0.05 \[get_clocks \(clk_core\|clk_cfg\)\]/set_clock_uncertainty -hold 2.5 [get_clocks \1]/' \
	  constraints/demod_func.sdc > $(RESET_ASSERT_TEST)/squeezed.sdc
	@test $$(grep -c -E '^(create_clock -name clk_(core -period 2.5|cfg -period 5.0) |set_clock_uncertainty -hold 2.5 )' \
	    $(RESET_ASSERT_TEST)/squeezed.sdc) -eq 4 \
	  || { echo "test reset assert: the clocks were not squeezed in $(RESET_ASSERT_TEST)/squeezed.sdc"; exit 1; }
	$(call reset_assert_case,missing_spef,$(RESET_ASSERT_TEST)/absent.spef,constraints/demod_func.sdc,,'cannot read .*absent.spef')
	$(call reset_assert_case,squeezed,$(RESET_ASSERT_TEST_SPEF),$(RESET_ASSERT_TEST)/squeezed.sdc,,'setup: .*violated' 'hold: .*violated')
	$(call reset_assert_case,no_path,$(RESET_ASSERT_TEST_SPEF),constraints/demod_func.sdc,$(RESET_ASSERT_TEST_NO_PATH),$(RESET_ASSERT_TEST_NO_PATH_MESSAGES))

check-utilization: $(FINAL_DEF)
	$(PYTHON) scripts/utilization.py --lef $(LAYOUT_LEFS) --netlist $(NETLIST) \
	  --routed-def $(FINAL_DEF) --start 53

feed-points: $(FINAL_DEF)
	{ echo "# Supply feed points of the block, generated by scripts/feed_points.py from the"; \
	  echo "# routed DEF (make feed-points)"; echo; echo "[power]"; \
	  $(PYTHON) scripts/feed_points.py $(FINAL_DEF); } > signoff/feed_points.toml.new
	mv signoff/feed_points.toml.new signoff/feed_points.toml

# Full sign-off of the delivered releases and the checks of their own
# Releases 2.3, 3.2 and 4.1 are signed off, each under its own configuration,
# and every own check then runs even if one fails; the target fails if any of
# them did. Release 2.3 is an ECO on release 2.1's routed block, so the chain
# of layouts below it (releases 1.1 to 2.1) is built first, and releases 3.2
# and 4.1 keep release 2.0's pins. Those earlier releases are not signed off
# here: their testbench cases now give the stream of the mended frame
# synchronizer, so they are signed off at the commit that the README names.
SIGNOFF_OUT ?= build/signoff/demod
SIGNOFF_ECO_OUT ?= build/signoff/demod_eco
SIGNOFF_SPARE_OUT ?= build/signoff/demod_spare
SIGNOFF_LP_OUT ?= build/signoff/demod_lp
SIGNOFF_METAL_OUT ?= build/signoff/demod_metal
SIGNOFF_BASES = final eco spare lp metal $(METAL_BUILD)/spare_list.tsv $(METAL_BUILD)/1_floorplan.def
SPEED_SIGNOFF_CHECKS = speed-checks speed-first speed-classes speed-seeds speed-overflow-faults \
  speed-overflow-full-rate speed-abort-probe speed-reset-assert
signoff:
	@for base in $(SIGNOFF_BASES); do \
	  echo "signoff: make $$base"; \
	  $(MAKE) --no-print-directory $$base || { echo "signoff: $$base failed"; exit 1; }; \
	done
	@echo "signoff: parasitics of release 2.1, the base of release 2.3's routed comparison"
	signoff run signoff/demod_metal.toml --only parasitics --out $(SIGNOFF_METAL_OUT)
	@status=0; \
	echo "signoff: make speed"; \
	$(MAKE) --no-print-directory speed || { echo "signoff: speed failed"; exit 1; }; \
	signoff run signoff/demod_150.toml --out $(SIGNOFF_SPEED_OUT) || status=1; \
	for check in $(SPEED_SIGNOFF_CHECKS); do \
	  echo "signoff: make $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	echo "signoff: make derivative"; \
	$(MAKE) --no-print-directory derivative || { echo "signoff: derivative failed"; exit 1; }; \
	signoff run signoff/demod_4sram.toml --out $(SIGNOFF_DERIVATIVE_OUT) || status=1; \
	for check in $(DERIVATIVE_SIGNOFF_CHECKS); do \
	  echo "signoff: make $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	echo "signoff: make snr"; \
	$(MAKE) --no-print-directory snr || { echo "signoff: snr failed"; exit 1; }; \
	signoff run signoff/demod_snr.toml --out $(SIGNOFF_SNR_OUT) || status=1; \
	for check in $(SNR_SIGNOFF_CHECKS) snr-unit-tests snr-unit-faults snr-bench-faults dummy-flush-unit-tests \
	    dummy-flush-unit-faults; do \
	  echo "signoff: make $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# Stop and restart results for the hand-off, from the log of a bench check
# run (the whole sign-off's by default)
STOP_RESTART_OUT ?= $(SIGNOFF_OUT)
STOP_RESTART_LOG = $(STOP_RESTART_OUT)/bench/run.test=stop_restart.log
STOP_RESTART_TABLE ?= doc/stop_restart_table.inc
.PHONY: stop-restart-table test-stop-restart-table
stop-restart-table:
	$(PYTHON) scripts/stop_restart_table.py '$(STOP_RESTART_LOG)' --out $(STOP_RESTART_TABLE) \
	  --source "make stop-restart-table"

# The table script must refuse a log that was cut short, and one in which
# rst_fec_n cut a frame on the stream
test-stop-restart-table:
	@mkdir -p build/stop_restart
	head -n 120 '$(STOP_RESTART_LOG)' > build/stop_restart/truncated.log
	! $(PYTHON) scripts/stop_restart_table.py build/stop_restart/truncated.log \
	  --out build/stop_restart/truncated.inc
	sed '0,/event=lost frame=\([0-9]*\) cause=abort/s//event=cut frame=\1 words=229 erased_from=none/' \
	  '$(STOP_RESTART_LOG)' > build/stop_restart/cut.log
	! $(PYTHON) scripts/stop_restart_table.py build/stop_restart/cut.log --out build/stop_restart/cut.inc
	$(PYTHON) scripts/stop_restart_table.py '$(STOP_RESTART_LOG)' --out build/stop_restart/table.inc

# The kit's extra DRC rules on the same GDS, which the sign-off configuration
# leaves out as a release of a block of this size does (about 40 minutes)
DRC_EXTRA_OUT ?= build/signoff/demod_drc_extra
signoff-drc-extra: $(FINAL_GDS)
	@mkdir -p $(DRC_EXTRA_OUT)
	sed -e 's/^extra_rules = false/extra_rules = true/' -e '1a name = "demod"' signoff/demod.toml \
	  > $(DRC_EXTRA_OUT).toml
	signoff run $(DRC_EXTRA_OUT).toml --only drc --out $(DRC_EXTRA_OUT)

# Floorplan and scan targets
check-floorplan: $(PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py --floorplan-def $(BUILD)/1_floorplan.def --placed-def $(PLACED_DEF) --settings flow/settings.tcl \
	  $(if $(CHECK_SPARE_LIST),--spares $(CHECK_SPARE_LIST)) $(CHECK_FLOORPLAN_OPTIONS)

test-floorplan:
	$(PYTHON) tests/floorplan/test_check_floorplan.py

# Layout pictures
# The old picture is removed first, so that a drawing tool that writes
# nothing and still exits 0 fails here.
picture: $(PICTURE) $(LAYOUT_PICTURE)
$(PICTURE): $(PLACED_DEF) flow/picture.tcl
	@rm -f $@
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ PICTURE_RESOLUTION=3.5 $(DRAW) flow/picture.tcl
	@test -s $@ || { echo "picture: $@ was not written"; exit 1; }

$(LAYOUT_PICTURE): $(FINAL_DEF) flow/picture.tcl
	@rm -f $@
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ PICTURE_RESOLUTION=4 $(DRAW) flow/picture.tcl
	@test -s $@ || { echo "picture: $@ was not written"; exit 1; }

# Equivalence of the placed netlist with the RTL
equivalence: $(PLACED_DEF)
	$(PYTHON) tools/equivalence_job.py --top $(TOP) --netlist $(BUILD)/5_detail_place.v \
	  --stages $(SYNTH_DIR)/stages --work $(BUILD)/equivalence --reference "$(SYNTH_REFERENCE)" \
	  --checker "$(EQUIVALENCE)" $(RTL_FILES)

# Scan shift through every chain and four-state reset checks
DFT_BUILD ?= build/dft
SCAN_NETLIST ?= $(BUILD)/5_detail_place.v
CELL_LIBERTY ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: scan-sim xcheck xcheck-netlist test-dft
scan-sim:
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --liberty $(CELL_LIBERTY) \
	  --work $(DFT_BUILD)/scan --simulator "$(SIMULATE_FILELIST)" $(CHECK_SPARES)

xcheck:
	$(PYTHON) scripts/xcheck.py --design $(DESIGN_JSON) --spec doc/interface.rst \
	  --work $(DFT_BUILD)/xcheck --simulator "$(SIMULATE_FILELIST)"

xcheck-netlist:
	$(PYTHON) scripts/xcheck.py --spec doc/interface.rst --netlist $(SCAN_NETLIST) \
	  --work $(DFT_BUILD)/xcheck_netlist --simulator "$(SIMULATE_FILELIST)"

test-dft:
	$(PYTHON) tests/dft/test_dft_checks.py --netlist $(SCAN_NETLIST) --liberty $(CELL_LIBERTY) \
	  --work $(DFT_BUILD)/test --simulator "$(SIMULATE_FILELIST)"

# Early sign-off on the placed layout
EARLY_OUT ?=
early: $(PLACED_DEF)
	signoff run signoff/demod.toml --early $(PLACED_DEF) $(if $(EARLY_OUT),--out $(EARLY_OUT))

tool-versions:
	@$(TOOL_VERSIONS)

# Functional ECO of release 1.2
include eco/eco.mk

# Spare cell ECO of release 1.3
include spare/spare.mk

# Low-power layout of release 2.0
include lp/lp.mk

# Metal-only change of release 2.1
include metal/metal.mk

# Power tables of release 1.3
include power/power.mk

# Hand-off views of the spare ECO's layout, release 1.3, checked and timed
# against its sign-off
SPARE_VIEWS ?= build/views_spare
.PHONY: views-spare
views-spare:
	$(MAKE) --no-print-directory views check-views check-view-timing BUILD=$(SPARE_BUILD) SPARE_AS_RELEASE=1 \
	  ECO_AS_RELEASE=1 -o $(SPARE_BUILD)/9_final.def -o $(SPARE_BUILD)/final.gds VIEWS=$(SPARE_VIEWS) \
	  VIEW_SIGNOFF=$(SIGNOFF_SPARE_OUT)

# Hand-off views of the ECO's layout, checked and timed against its sign-off
ECO_VIEWS ?= build/views_eco
.PHONY: views-eco
views-eco:
	$(MAKE) --no-print-directory views check-views check-view-timing BUILD=$(ECO_BUILD) ECO_AS_RELEASE=1 \
	  -o $(ECO_BUILD)/9_final.def -o $(ECO_BUILD)/final.gds VIEWS=$(ECO_VIEWS) VIEW_SIGNOFF=$(SIGNOFF_ECO_OUT)

# The 150 MHz speed grade, release 3.0
include speed/speed.mk

# Derivative with four SRAMs, release 4.0
include derivative/derivative.mk

# Signal-to-noise estimate by a functional ECO, release 2.2
include snr/snr.mk

# Fill after a dummy header, in releases 2.3, 3.2 and 4.1
include eco/dummy_flush.mk
