# Spare cell ECO of release 1.3 on the routed database of release 1.2

SPARE_BUILD ?= build/spare
SPARE_BASE ?= $(ECO_BUILD)
SPARE_THREADS ?= 8
# Release 1.2's far reset leaves get parents; a layout of the release flow keeps its trees
SPARE_RESET_STEP ?= reset_parents
# The plan's grid distance comes from the slack unless these options give one
SPARE_PLAN_OPTIONS ?=
SPARE_FROZEN = signoff/demod_spare_frozen.toml
SPARE_ENV = SPARE_OUT=$(SPARE_BUILD) SPARE_BASE=$(SPARE_BASE) SPARE_ECO=$(ECO_BUILD) \
  SPARE_THREADS=$(SPARE_THREADS) FLOW_OUT=$(SPARE_BUILD)
SPARE_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SPARE_LISTS = $(SPARE_BUILD)/spare_list.tsv $(SPARE_BUILD)/added_cells.tsv $(SPARE_BUILD)/tie_nets.txt \
  $(SPARE_BUILD)/reset_cells.tsv $(SPARE_BUILD)/reset_nets.txt $(SPARE_BUILD)/route_cells.tsv \
  $(SPARE_BUILD)/crossing_nets.txt

.PHONY: spare spare-plan spare-plan-table spare-measure spare-frozen spare-check-frozen spare-checks spare-pictures
spare: $(SPARE_BUILD)/final.gds spare-measure spare-check-frozen spare-pictures

# Run one step of the ECO and print its summary lines
define spare_step
	@mkdir -p $(SPARE_BUILD)
	$(SPARE_ENV) $(LAYOUT) spare/$(1).tcl > $(SPARE_BUILD)/$(1).log 2>&1 || { tail -20 $(SPARE_BUILD)/$(1).log; exit 1; }
	@grep '^spare' $(SPARE_BUILD)/$(1).log | sort -u
endef

ifndef SPARE_AS_RELEASE

# Slack and places of the start, and the plan drawn from them
$(SPARE_BUILD)/survey/cells.tsv $(SPARE_BUILD)/survey/endpoints.tsv: $(SPARE_BASE)/9_final.def spare/survey.tcl $(FUNC_SDC)
	$(call spare_step,survey)

spare-plan: $(SPARE_BUILD)/plan_clusters.tsv
$(SPARE_BUILD)/plan_clusters.tsv: $(SPARE_BUILD)/survey/cells.tsv spare/plan.py
	$(PYTHON) spare/plan.py --survey $(SPARE_BUILD)/survey --liberty $(SPARE_LIBERTY) $(SPARE_PLAN_OPTIONS) \
	  --out $(SPARE_BUILD)/plan.json > $(SPARE_BUILD)/plan.log 2>&1 || { tail -20 $(SPARE_BUILD)/plan.log; exit 1; }
	@cat $(SPARE_BUILD)/plan.log

# Tables of the plan, included by the specification
SPARE_PLAN_TABLE ?= doc/spare_plan.inc
spare-plan-table: $(SPARE_BUILD)/survey/cells.tsv spare/plan.py
	$(PYTHON) spare/plan.py --survey $(SPARE_BUILD)/survey --liberty $(SPARE_LIBERTY) $(SPARE_PLAN_OPTIONS) \
	  --out $(SPARE_BUILD)/plan_table.json --table $(SPARE_PLAN_TABLE)

# One database for each step
$(SPARE_BUILD)/spare_1_unfill.odb: $(SPARE_BASE)/9_final.def spare/unfill.tcl
	$(call spare_step,unfill)
$(SPARE_BUILD)/spare_2_place.odb: $(SPARE_BUILD)/spare_1_unfill.odb $(SPARE_BUILD)/plan_clusters.tsv spare/place.tcl
	$(call spare_step,place)
$(SPARE_BUILD)/spare_3_tie.odb $(SPARE_BUILD)/spare_list.tsv $(SPARE_BUILD)/added_cells.tsv $(SPARE_BUILD)/tie_nets.txt: $(SPARE_BUILD)/spare_2_place.odb spare/tie.tcl
	$(call spare_step,tie)
$(SPARE_BUILD)/spare_4_reset.odb $(SPARE_BUILD)/reset_cells.tsv $(SPARE_BUILD)/reset_nets.txt: $(SPARE_BUILD)/spare_3_tie.odb spare/$(SPARE_RESET_STEP).tcl
	$(call spare_step,$(SPARE_RESET_STEP))
# Nets whose wiring the new cells sit under, which the router may move
$(SPARE_BUILD)/crossing_nets.txt: $(SPARE_BUILD)/spare_4_reset.odb spare/crossing.py
	$(PYTHON) spare/crossing.py --def $(SPARE_BUILD)/spare_4_reset.def --lef $(LAYOUT_LEFS) \
	  --cells $(SPARE_BUILD)/added_cells.tsv $(SPARE_BUILD)/reset_cells.tsv --out $@

$(SPARE_BUILD)/spare_5_global_route.odb $(SPARE_BUILD)/route_cells.tsv: $(SPARE_BUILD)/spare_4_reset.odb spare/global_route.tcl $(FUNC_SDC)
	$(call spare_step,global_route)
$(SPARE_BUILD)/spare_6_fill.odb: $(SPARE_BUILD)/spare_5_global_route.odb spare/fill.tcl
	$(call spare_step,fill)
$(SPARE_BUILD)/spare_7_detail_route.odb: $(SPARE_BUILD)/spare_6_fill.odb spare/detail_route.tcl
	$(call spare_step,detail_route)
$(SPARE_BUILD)/9_final.def: $(SPARE_BUILD)/spare_7_detail_route.odb spare/finish.tcl
	$(call spare_step,finish)

$(SPARE_BUILD)/final.gds: $(SPARE_BUILD)/9_final.def flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py --def $(SPARE_BUILD)/9_final.def --top demod --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(LAYOUT_LEFS) \
	  --gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	    $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(master).gds) \
	  --out $@

# Clusters of the routed layout against the plan's distance
spare-measure: $(SPARE_BUILD)/9_final.def spare/measure.py
	$(PYTHON) spare/measure.py --def $(SPARE_BUILD)/9_final.def --lef $(LAYOUT_LEFS) \
	  --spares $(SPARE_BUILD)/spare_list.tsv --plan $(SPARE_BUILD)/plan.json

# Pictures of the routed layout, with the spares marked and as the release draws it
spare-pictures: $(SPARE_BUILD)/pictures/spare_cells.png $(SPARE_BUILD)/pictures/layout.png
$(SPARE_BUILD)/pictures/spare_cells.png: $(SPARE_BUILD)/9_final.def eco/picture.py $(SPARE_LISTS)
	@mkdir -p $(@D)
	$(PYTHON) eco/picture.py --def $< --lef $(LAYOUT_LEFS) --resolution 2.5 --out $@ \
	  --cells $(SPARE_BUILD)/added_cells.tsv $(SPARE_BUILD)/reset_cells.tsv $(SPARE_BUILD)/route_cells.tsv
$(SPARE_BUILD)/pictures/layout.png: $(SPARE_BUILD)/9_final.def flow/picture.tcl
	@mkdir -p $(@D)
	@rm -f $@
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=4 $(DRAW) flow/picture.tcl > $(@D)/layout.log 2>&1
	@test -s $@ || { echo "spare picture: $@ was not written"; exit 1; }

# Sign-off fragment of the frozen check, from the ECO's own lists
spare-frozen: $(SPARE_LISTS) spare/frozen.py
	$(PYTHON) spare/frozen.py --build $(SPARE_BUILD) --out $(SPARE_FROZEN)

spare-check-frozen: $(SPARE_LISTS) spare/frozen.py
	$(PYTHON) spare/frozen.py --build $(SPARE_BUILD) --out $(SPARE_BUILD)/demod_spare_frozen.toml
	@cmp -s $(SPARE_BUILD)/demod_spare_frozen.toml $(SPARE_FROZEN) \
	  || { diff $(SPARE_FROZEN) $(SPARE_BUILD)/demod_spare_frozen.toml | head -20; \
	       echo "spare frozen: $(SPARE_FROZEN) differs from this build's lists (make spare-frozen)"; exit 1; }
	@echo "spare frozen: $(SPARE_FROZEN) matches this build's lists"

endif

# The kit's extra DRC rules on this release's GDS, which the sign-off leaves out
SPARE_DRC_EXTRA_OUT ?= $(SPARE_BUILD)/drc_extra
.PHONY: spare-drc-extra
spare-drc-extra: $(SPARE_BUILD)/final.gds
	@mkdir -p $(SPARE_DRC_EXTRA_OUT)
	sed -e 's/^extra_rules = false/extra_rules = true/' -e '1a name = "demod_spare"' signoff/demod_spare.toml \
	  > $(SPARE_DRC_EXTRA_OUT).toml
	signoff run $(SPARE_DRC_EXTRA_OUT).toml --only drc --out $(SPARE_DRC_EXTRA_OUT) -D spare=$(SPARE_BUILD)

# Shift hold of release 1.2's chain links, from a sign-off run of this layout
LINK_SIGNOFF ?= build/signoff/demod_spare
.PHONY: spare-link-hold
spare-link-hold:
	LINK_SIGNOFF=$(LINK_SIGNOFF) LINK_ECO=$(ECO_BUILD) $(LAYOUT) spare/link_hold.tcl > $(SPARE_BUILD)/link_hold.log 2>&1 \
	  || { tail -5 $(SPARE_BUILD)/link_hold.log; exit 1; }
	@grep '^link hold:' $(SPARE_BUILD)/link_hold.log

# Cluster measure on its own bad inputs
.PHONY: test-spare-measure
test-spare-measure: $(SPARE_BUILD)/9_final.def
	$(PYTHON) tests/spare/test_spare_measure.py --build $(SPARE_BUILD) --lef $(LAYOUT_LEFS) --work $(SPARE_BUILD)/test_measure

# The project's own checks on the spare layout
# The release's rules run on the spare ECO's build folder with its final
# files taken as they are, as eco-checks does for the ECO of release 1.2.
# The spare ECO synthesizes nothing, so the utilization check reads the
# ECO's netlist. Each check that a spare affects reads the spare list, which
# reaches it only from this command line.
SPARE_AS_BUILT = -o $(SPARE_BUILD)/9_final.def -o $(ECO_BUILD)/synth/demod.v
SPARE_CHECK_LIST = CHECK_SPARE_LIST=$(SPARE_BUILD)/spare_list.tsv CHECK_SPARE_DEF=$(SPARE_BUILD)/9_final.def
SPARE_CHECK_TARGETS ?= check-clocks check-resets check-reset-trees check-utilization check-floorplan scan-sim xcheck-netlist
$(SPARE_BUILD)/1_floorplan.def: $(ECO_BUILD)/1_floorplan.def
	cp $< $@

spare-checks: $(SPARE_BUILD)/9_final.def $(SPARE_BUILD)/1_floorplan.def
	@status=0; \
	for check in $(SPARE_CHECK_TARGETS); do \
	  echo "spare checks: make $$check"; \
	  $(MAKE) --no-print-directory $$check $(SPARE_AS_BUILT) ECO_AS_RELEASE=1 SPARE_AS_RELEASE=1 BUILD=$(SPARE_BUILD) \
	    DESIGN_JSON=$(ECO_DESIGN) NETLIST=$(ECO_BUILD)/synth/demod.v PLACED_DEF=$(SPARE_BUILD)/9_final.def \
	    SCAN_NETLIST=$(SPARE_BUILD)/9_final.v DFT_BUILD=$(SPARE_BUILD)/dft $(SPARE_CHECK_LIST) \
	    || { echo "spare checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

# A spare list left in the environment: the checks of release 1.2's layout
# ignore it, and spare-checks still reads the list that it passes
STRAY_TEST_WORK ?= build/spare_list/test
.PHONY: test-stray-spare-list
test-stray-spare-list: $(SPARE_BUILD)/1_floorplan.def
	$(PYTHON) tests/spare/test_stray_spare_list.py --plain-build $(ECO_BUILD) --spare-build $(SPARE_BUILD) \
	  --layout "$(LAYOUT)" --work $(STRAY_TEST_WORK)

# The spare checks on spoiled copies of a built spare layout
.PHONY: test-spare-checks
test-spare-checks:
	$(PYTHON) tests/spare/test_spare_checks.py $(SPARE_BUILD) --work $(SPARE_BUILD)/test_checks --layout "$(LAYOUT)" \
	  --simulator "$(SIMULATE_FILELIST)" --liberty $(SLOW_LIBERTY) --cell-liberty $(CELL_LIBERTY)
