# Release 2.1: the sticky loss-of-lock flag and a new ID, made in release
# 2.0's metal layers alone from its spare cells

METAL_BUILD ?= build/metal
METAL_SOURCE ?= $(METAL_BUILD)/source
METAL_DESIGN ?= designs/demod_metal.json
METAL_PATCHES = eco/lock_lost_rtl.patch eco/lock_lost_model.patch eco/lock_lost_tb.patch
METAL_RTL_FILES = $(if $(wildcard $(METAL_DESIGN)),$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(METAL_DESIGN)'))['files']))"))

METAL_BASE ?= $(LP_SPARE_BUILD)
METAL_THREADS ?= 8
METAL_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
METAL_ENV = METAL_OUT=$(METAL_BUILD) METAL_BASE=$(METAL_BASE) METAL_THREADS=$(METAL_THREADS) FLOW_OUT=$(METAL_BUILD)
METAL_FLOW_FILES = flow/libraries.tcl flow/corners.tcl flow/settings.tcl flow/supplies.tcl flow/wire_rc.tcl

# The checks below run the release's rules on this build folder, whose file
# rules are then left out so that the two never meet.
ifndef METAL_AS_RELEASE

.PHONY: metal metal-source metal-synth metal-plan metal-route metal-final metal-unchanged
metal: $(METAL_BUILD)/synth/demod.v $(METAL_BUILD)/final.gds metal-unchanged metal-paths metal-picture \
  metal-check-frozen

# One step of the metal stage, its log kept and its summary lines shown
define metal_step
	$(METAL_ENV) $(LAYOUT) metal/$(1).tcl > $(METAL_BUILD)/$(1).log 2>&1 || { tail -20 $(METAL_BUILD)/$(1).log; exit 1; }
	@grep '^metal [a-z ]*:' $(METAL_BUILD)/$(1).log | grep -v 'new net' | tail -12
endef

# Nets, spares, leaves and chain places of the change, from release 2.0's
# netlist and DEF
metal-plan: $(METAL_BUILD)/plan.tsv
$(METAL_BUILD)/plan.tsv: metal/plan.py $(METAL_BASE)/9_final.v $(METAL_BASE)/9_final.def $(METAL_BASE)/spare_list.tsv
	@mkdir -p $(@D)
	$(PYTHON) metal/plan.py --netlist $(METAL_BASE)/9_final.v --def $(METAL_BASE)/9_final.def \
	  --spares $(METAL_BASE)/spare_list.tsv --liberty $(METAL_LIBERTY) --out $@.new --nets $(METAL_BUILD)/plan_nets.txt \
	  --used $(METAL_BUILD)/used_spares.tsv \
	  > $(METAL_BUILD)/plan.log 2>&1 || { tail -20 $(METAL_BUILD)/plan.log; exit 1; }
	@mv $@.new $@
	@grep -E '^metal plan: (cell|clock|reset|scan|[0-9])' $(METAL_BUILD)/plan.log

# Goals of the frozen check, from the change's own lists before the run
# The router may move the routed nets whose Metal1 or Metal2 wiring crosses a
# used spare, to reach its pins, and neighbours along the new wires.
.PHONY: metal-frozen
metal-frozen: $(METAL_BUILD)/plan.tsv spare/crossing.py metal/frozen.py
	$(PYTHON) spare/crossing.py --def $(METAL_BASE)/9_final.def --lef $(LAYOUT_LEFS) \
	  --cells $(METAL_BUILD)/used_spares.tsv --out $(METAL_BUILD)/crossing_nets.txt
	$(PYTHON) metal/frozen.py --build $(METAL_BUILD) --out signoff/demod_metal_frozen.toml

.PHONY: metal-check-frozen
metal-check-frozen: $(METAL_BUILD)/plan.tsv spare/crossing.py metal/frozen.py
	$(PYTHON) spare/crossing.py --def $(METAL_BASE)/9_final.def --lef $(LAYOUT_LEFS) \
	  --cells $(METAL_BUILD)/used_spares.tsv --out $(METAL_BUILD)/crossing_nets.txt
	$(PYTHON) metal/frozen.py --build $(METAL_BUILD) --out $(METAL_BUILD)/demod_metal_frozen.toml
	@cmp -s $(METAL_BUILD)/demod_metal_frozen.toml signoff/demod_metal_frozen.toml \
	  || { diff signoff/demod_metal_frozen.toml $(METAL_BUILD)/demod_metal_frozen.toml | head -20; \
	       echo "metal frozen: signoff/demod_metal_frozen.toml differs from this build's plan (make metal-frozen)"; exit 1; }
	@echo "metal frozen: signoff/demod_metal_frozen.toml matches this build's plan"

# Connections and global routes, detailed routes, final views
$(METAL_BUILD)/metal_1_patch.odb: $(METAL_BUILD)/plan.tsv $(METAL_BASE)/9_final.odb metal/patch.tcl $(METAL_FLOW_FILES)
	$(call metal_step,patch)
$(METAL_BUILD)/metal_2_detail_route.odb: $(METAL_BUILD)/metal_1_patch.odb metal/detail_route.tcl
	$(call metal_step,detail_route)
$(METAL_BUILD)/9_final.def: $(METAL_BUILD)/metal_2_detail_route.odb metal/finish.tcl
	$(call metal_step,finish)
metal-route: $(METAL_BUILD)/metal_2_detail_route.odb
metal-final: $(METAL_BUILD)/9_final.def

$(METAL_BUILD)/final.gds: $(METAL_BUILD)/9_final.def flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py --def $(METAL_BUILD)/9_final.def --top demod --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(LAYOUT_LEFS) \
	  --gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	    $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(master).gds) \
	  --out $@

# No instance added, removed, moved or resized against release 2.0's DEF
metal-unchanged: $(METAL_BUILD)/9_final.def
	$(PYTHON) metal/unchanged.py --before $(METAL_BASE)/9_final.def --after $(METAL_BUILD)/9_final.def


# Patched source folder: release 2.0's RTL with release 1.2's model, bench and
# cases, each with the change's patch. Made again only when a patch or a
# copied file changes.
$(STAMPS)/metal_source.sha: FORCE
	$(call content_stamp,$(METAL_PATCHES) $(wildcard $(LP_SOURCE)/rtl/*.sv) \
	  $(shell find $(ECO_SOURCE)/tb $(ECO_SOURCE)/model $(ECO_SOURCE)/tests/cases $(ECO_SOURCE)/tests/model -type f 2>/dev/null | sort))

metal-source: $(METAL_SOURCE)/applied
$(METAL_SOURCE)/applied: $(STAMPS)/metal_source.sha $(LP_SOURCE)/applied $(ECO_SOURCE)/applied
	rm -rf $(METAL_SOURCE)
	@mkdir -p $(METAL_SOURCE)/tests
	cp -r $(LP_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/model $(METAL_SOURCE)/
	cp -r $(ECO_SOURCE)/tests/cases $(ECO_SOURCE)/tests/model $(METAL_SOURCE)/tests/
	@for patch in $(METAL_PATCHES); do \
	  echo "metal source: $$patch"; \
	  patch -p1 -s --forward -d $(METAL_SOURCE) < $$patch || exit 1; \
	done
	@find $(METAL_SOURCE) -name '*.orig' -delete
	@touch $@

$(METAL_RTL_FILES): $(METAL_SOURCE)/applied

# Release 2.1's RTL synthesized by the release's script: the netlist that the
# sign-off's equivalence proves the metal netlist against
metal-synth: $(METAL_BUILD)/synth/demod.v
$(METAL_BUILD)/synth/demod.v: $(METAL_RTL_FILES) $(METAL_DESIGN) constraints/demod_func.sdc tools/synth.tcl
	@test -n "$(METAL_RTL_FILES)" || { echo "metal synth: no RTL file list in $(METAL_DESIGN)"; exit 1; }
	@mkdir -p $(@D)
	DESIGN_TOP=demod SYNTH_OUT=$(@D) SYNTH_THREADS=4 SYNTH_SDC=constraints/demod_func.sdc \
	  RTL_FILES="$(METAL_RTL_FILES)" $(SYNTHESIZE) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/synth.log | sed 's/^/metal synth: /'


# Slack through every net that the change joins, in both modes and corners
.PHONY: metal-paths
metal-paths: $(METAL_BUILD)/9_final.def
	@for mode in func shift; do \
	  $(METAL_ENV) METAL_MODE=$$mode $(LAYOUT) metal/new_paths.tcl > $(METAL_BUILD)/new_paths_$$mode.log 2>&1 \
	    || { tail -20 $(METAL_BUILD)/new_paths_$$mode.log; exit 1; }; \
	  grep '^metal new paths:' $(METAL_BUILD)/new_paths_$$mode.log; \
	done

# Spare list of release 2.1: release 2.0's without the spares that the change
# uses, which are now working cells
.PHONY: metal-spare-measure
$(METAL_BUILD)/spare_list.tsv: $(METAL_BASE)/spare_list.tsv $(METAL_BUILD)/plan.tsv
	@echo "# Spare cells and their ties left after release 2.1's change, from release 2.0's list" > $@
	@awk -F'\t' 'FNR == NR { if ($$1 == "added") used[$$2] = 1; next } !/^#/ && !($$2 in used)' \
	  $(METAL_BUILD)/used_spares.tsv $< >> $@
	@echo "metal spares: $$(grep -c '^spare' $<) spares before, $$(grep -c '^spare' $@) left"

# Reach of the spares left, reported and held to no distance, since the
# distance rule belongs to the spares as placed in the base layers
metal-spare-measure: $(METAL_BUILD)/9_final.def $(METAL_BUILD)/spare_list.tsv spare/measure.py
	$(PYTHON) spare/measure.py --def $(METAL_BUILD)/9_final.def --lef $(LAYOUT_LEFS) \
	  --spares $(METAL_BUILD)/spare_list.tsv --plan $(METAL_BASE)/plan.json --report

# Tables of the plan for the specification
.PHONY: metal-plan-table
metal-plan-table: $(METAL_BUILD)/plan.tsv
	$(PYTHON) metal/plan.py --netlist $(METAL_BASE)/9_final.v --def $(METAL_BASE)/9_final.def \
	  --spares $(METAL_BASE)/spare_list.tsv --liberty $(METAL_LIBERTY) --out $(METAL_BUILD)/plan_table.tsv \
	  --nets $(METAL_BUILD)/plan_table_nets.txt --used $(METAL_BUILD)/plan_table_used.tsv --table doc/metal_plan.inc \
	  > $(METAL_BUILD)/plan_table.log 2>&1 || { tail -20 $(METAL_BUILD)/plan_table.log; exit 1; }
	@cmp -s $(METAL_BUILD)/plan_table.tsv $< || { echo "metal plan table: the plan differs from $<"; exit 1; }
	@echo "metal plan table: wrote doc/metal_plan.inc"

# The project's own checks on release 2.1's routed layout, with the spares
# that are left; the used spares are judged as working cells
METAL_AS_BUILT = -o $(METAL_BUILD)/9_final.def -o $(METAL_BUILD)/synth/demod.v
METAL_CHECK_TARGETS ?= check-clocks check-resets check-reset-trees check-utilization check-floorplan check-gate-resets \
  scan-sim xcheck-netlist
.PHONY: metal-checks
$(METAL_BUILD)/1_floorplan.def: $(LP_BUILD)/flow/1_floorplan.def
	cp $< $@

metal-checks: $(METAL_BUILD)/1_floorplan.def $(METAL_BUILD)/spare_list.tsv
	@status=0; \
	for check in $(METAL_CHECK_TARGETS); do \
	  echo "metal checks: make $$check"; \
	  $(MAKE) --no-print-directory $$check $(METAL_AS_BUILT) ECO_AS_RELEASE=1 SPARE_AS_RELEASE=1 LP_AS_RELEASE=1 \
	    METAL_AS_RELEASE=1 BUILD=$(METAL_BUILD) DESIGN_JSON=$(METAL_DESIGN) NETLIST=$(METAL_BUILD)/synth/demod.v \
	    PLACED_DEF=$(METAL_BUILD)/9_final.def SCAN_NETLIST=$(METAL_BUILD)/9_final.v \
	    GATE_NETLIST=$(METAL_BUILD)/9_final.v DFT_BUILD=$(METAL_BUILD)/dft \
	    CHECK_SPARE_LIST=$(METAL_BUILD)/spare_list.tsv CHECK_SPARE_DEF=$(METAL_BUILD)/9_final.def \
	    || { echo "metal checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

# Picture of the fix: the region of the used spares in release 2.0 and in
# release 2.1, with the spares used and the new wiring marked
.PHONY: metal-picture
metal-picture: $(METAL_BUILD)/pictures/fix.png
$(METAL_BUILD)/pictures/fix.png: $(METAL_BUILD)/9_final.def metal/picture.py eco/picture.py
	@mkdir -p $(@D)
	$(PYTHON) metal/picture.py --before $(METAL_BASE)/9_final.def --after $< --lef $(LAYOUT_LEFS) \
	  --used $(METAL_BUILD)/used_spares.tsv --spares $(METAL_BASE)/spare_list.tsv \
	  --nets $(METAL_BUILD)/touched_nets.txt --out $@

endif

# Hand-off views of release 2.1, checked and timed against its sign-off

METAL_VIEWS ?= build/views_metal
.PHONY: views-metal
views-metal:
	$(MAKE) --no-print-directory views check-views check-view-timing BUILD=$(METAL_BUILD) ECO_AS_RELEASE=1 \
	  SPARE_AS_RELEASE=1 LP_AS_RELEASE=1 METAL_AS_RELEASE=1 -o $(METAL_BUILD)/9_final.def -o $(METAL_BUILD)/final.gds \
	  VIEWS=$(METAL_VIEWS) VIEW_SIGNOFF=$(SIGNOFF_METAL_OUT)

# Mutant draw in the modules that the change's RTL patch touches, run by hand
# Every other module is kept free of mutants in a copy of the configuration.
METAL_MUTANTS = $(METAL_BUILD)/mutants_changed
METAL_MUTANT_JOBS ?= 4
.PHONY: metal-mutants-changed
metal-mutants-changed: metal-source
	$(PYTHON) scripts/mutant_keep.py --config signoff/demod_metal.toml --design $(METAL_DESIGN) --source $(METAL_SOURCE) \
	  --out $(METAL_MUTANTS)/demod_metal_changed.toml eco/lock_lost_rtl.patch
	signoff run $(METAL_MUTANTS)/demod_metal_changed.toml --only mutants -j $(METAL_MUTANT_JOBS) --out $(METAL_MUTANTS)/signoff

# Equivalence of release 2.1's routed netlist with its RTL, both started from
# the four resets: with free starts the checker found no relation between
# the registers and asked for the reset
.PHONY: metal-equivalence
metal-equivalence: $(METAL_BUILD)/synth/demod.v
	$(PYTHON) tools/equivalence_job.py --top demod --netlist $(METAL_BUILD)/9_final.v \
	  --stages $(METAL_BUILD)/synth/stages --work $(METAL_BUILD)/equivalence --reference "$(SYNTH_REFERENCE)" \
	  --checker "$(EQUIVALENCE)" --from-reset rst_core_n --from-reset rst_cfg_n --from-reset rst_adc_n \
	  --from-reset rst_fec_n $(METAL_RTL_FILES)

# GDS comparison with release 2.0 and the kit's extra DRC rules
include metal/gds.mk

# Mutants of the change's new logic, each of which must fail the testbench,
# with the unchanged copy as the control that must pass
METAL_NEW_MUTANT_JOBS ?= 3
.PHONY: metal-mutants-new
metal-mutants-new: metal-source
	$(PYTHON) metal/new_mutants.py --mutants tests/cases/metal_mutants/mutants.tsv --source $(METAL_SOURCE) \
	  --design $(METAL_DESIGN) --config signoff/demod_metal.toml --work $(METAL_BUILD)/mutants_new \
	  --jobs $(METAL_NEW_MUTANT_JOBS) --out $(METAL_BUILD)/mutants_new/results.tsv

# Clock leaves of the new flops before and after the change, at both corners
.PHONY: metal-leaves
metal-leaves: $(METAL_BUILD)/9_final.def
	@mkdir -p $(METAL_BUILD)/reports
	@for layout in $(METAL_BASE)/9_final $(METAL_BUILD)/9_final; do \
	  $(METAL_ENV) METAL_LAYOUT=$$layout $(LAYOUT) metal/leaves.tcl > $(METAL_BUILD)/leaves_$$(basename $$(dirname $$layout)).log 2>&1 \
	    || { tail -20 $(METAL_BUILD)/leaves_$$(basename $$(dirname $$layout)).log; exit 1; }; \
	  echo "metal leaves: $$layout"; grep '^metal leaves:' $(METAL_BUILD)/leaves_$$(basename $$(dirname $$layout)).log; \
	done

# Sign-off slack at the endpoints that the change reaches, per mode and corner
.PHONY: metal-signoff-slack
metal-signoff-slack:
	$(PYTHON) metal/signoff_slack.py --signoff $(SIGNOFF_METAL_OUT) --plan $(METAL_BUILD)/plan.tsv \
	  --netlist $(METAL_BUILD)/9_final.v
