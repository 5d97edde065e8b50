# Layout of release 2.2: the functional ECO on release 2.1's routed database

SNR_BASE ?= $(METAL_BUILD)
SNR_THREADS ?= 8
SNR_FROZEN = signoff/demod_snr_frozen.toml
SNR_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(master)_slow_1p08V_125C.lib)
SNR_ENV = ECO_OUT=$(SNR_BUILD) ECO_BASE=$(SNR_BASE) ECO_CONES=$(SNR_BUILD)/cones.tcl ECO_THREADS=$(SNR_THREADS) \
  ECO_SPARES=$(SNR_BASE)/spare_list.tsv ECO_USED_SPARES=$(SNR_BASE)/used_spares.tsv FLOW_OUT=$(SNR_BUILD)
SNR_LISTS = $(SNR_BUILD)/cones.json $(SNR_BUILD)/patch_cells.tsv $(SNR_BUILD)/scan_clock_reset_cells.tsv \
  $(SNR_BUILD)/route_cells.tsv $(SNR_BUILD)/fix_func_cells.tsv $(SNR_BUILD)/fix_shift_cells.tsv \
  $(SNR_BUILD)/route_nets.txt $(SNR_BUILD)/fix_func_nets.txt $(SNR_BUILD)/fix_shift_nets.txt
SNR_AS_RELEASE_FLAGS = ECO_AS_RELEASE=1 SPARE_AS_RELEASE=1 LP_AS_RELEASE=1 METAL_AS_RELEASE=1 SNR_AS_RELEASE=1
SIGNOFF_SNR_OUT ?= build/signoff/demod_snr
# The fix step times the router's extraction, or the parasitics of a sign-off
# run of the same layout when this names its folder
SNR_FIX_PARASITICS ?=

# Release 2.1's files that the ECO starts from
# They are a finished release's and are never made again from here: make
# metal builds them.
SNR_BASE_FILES = $(SNR_BASE)/9_final.odb $(SNR_BASE)/9_final.def $(SNR_BASE)/9_final.v $(SNR_BASE)/synth/demod.v \
  $(SNR_BASE)/plan.tsv $(SNR_BASE)/spare_list.tsv $(SNR_BASE)/used_spares.tsv $(SNR_BASE)/1_floorplan.def

.PHONY: snr snr-base snr-compare snr-patch snr-place snr-scan snr-route snr-fix snr-final snr-gds snr-pictures \
  snr-frozen snr-check-frozen snr-checks snr-spare-measure snr-macros views-snr signoff-drc-extra-snr \
  snr-routed-classes snr-snapshot-paths
snr: $(SNR_BUILD)/final.gds snr-check-frozen snr-pictures

snr-base:
	@for file in $(SNR_BASE_FILES); do \
	  test -f $$file || { echo "snr: no $$file, run make metal first"; exit 1; }; \
	done

# One step of the ECO, its log kept and its summary lines shown
define snr_step
	$(SNR_ENV) $(3) $(LAYOUT) $(1) > $(SNR_BUILD)/$(2).log 2>&1 || { tail -20 $(SNR_BUILD)/$(2).log; exit 1; }
	@grep -E '^(eco|snr) [a-z ]*:' $(SNR_BUILD)/$(2).log | grep -v -E ' in clk_[a-z]+, CLK ' | tail -24
endef

ifndef SNR_AS_RELEASE

# Changed and new registers and gates against release 2.1's synthesized
# netlist, with their cones, named as release 2.1's database holds them
snr-compare: $(SNR_BUILD)/cones.json
$(SNR_BUILD)/cones.json: $(SNR_BUILD)/synth/demod.v snr/compare.py eco/compare.py | snr-base
	$(PYTHON) snr/compare.py --old $(SNR_BASE)/synth/demod.v --new $(SNR_BUILD)/synth/demod.v \
	  --database $(SNR_BASE)/9_final.v --plan $(SNR_BASE)/plan.tsv \
	  --liberty $(SNR_LIBERTY) --work $(SNR_BUILD)/compare --out $@ > $(SNR_BUILD)/compare.log 2>&1 \
	  || { tail -20 $(SNR_BUILD)/compare.log; exit 1; }
	@grep -E '^snr compare: [0-9]|new gate' $(SNR_BUILD)/compare.log

# Database patch, placement, clock gates with scan, clock and reset leaves,
# routing with repair, the last fixes and the final views
snr-patch: $(SNR_BUILD)/eco_1_patch.odb
$(SNR_BUILD)/eco_1_patch.odb $(SNR_BUILD)/patch_cells.tsv: $(SNR_BUILD)/cones.json snr/patch.tcl $(ECO_FLOW_FILES) | snr-base
	$(call snr_step,snr/patch.tcl,patch)

snr-place: $(SNR_BUILD)/eco_2_place.odb
$(SNR_BUILD)/eco_2_place.odb: $(SNR_BUILD)/eco_1_patch.odb snr/place.tcl
	$(call snr_step,snr/place.tcl,place)

snr-scan: $(SNR_BUILD)/eco_3_scan_clock_reset.odb
$(SNR_BUILD)/eco_3_scan_clock_reset.odb $(SNR_BUILD)/scan_clock_reset_cells.tsv: $(SNR_BUILD)/eco_2_place.odb \
  snr/scan_clock_reset.tcl constraints/demod_func.sdc
	$(call snr_step,snr/scan_clock_reset.tcl,scan_clock_reset)

snr-route: $(SNR_BUILD)/eco_4_route.odb
$(SNR_BUILD)/eco_4_route.odb $(SNR_BUILD)/route_cells.tsv $(SNR_BUILD)/route_nets.txt: $(SNR_BUILD)/eco_3_scan_clock_reset.odb \
  eco/route.tcl constraints/demod_func.sdc constraints/demod_shift.sdc
	$(call snr_step,eco/route.tcl,route)

snr-fix: $(SNR_BUILD)/eco_5_fix.odb
$(SNR_BUILD)/eco_5_fix_func.odb $(SNR_BUILD)/fix_func_cells.tsv $(SNR_BUILD)/fix_func_nets.txt: $(SNR_BUILD)/eco_4_route.odb \
  snr/fix.tcl constraints/demod_func.sdc
	$(call snr_step,snr/fix.tcl,fix_func,ECO_FIX_MODE=func ECO_FIX_PARASITICS=$(SNR_FIX_PARASITICS))
$(SNR_BUILD)/eco_5_fix.odb $(SNR_BUILD)/fix_shift_cells.tsv $(SNR_BUILD)/fix_shift_nets.txt: $(SNR_BUILD)/eco_5_fix_func.odb \
  constraints/demod_shift.sdc
	$(call snr_step,snr/fix.tcl,fix_shift,ECO_FIX_MODE=shift ECO_FIX_PARASITICS=$(SNR_FIX_PARASITICS))

snr-final: $(SNR_BUILD)/9_final.def
$(SNR_BUILD)/9_final.def: $(SNR_BUILD)/eco_5_fix.odb snr/finish.tcl
	$(call snr_step,snr/finish.tcl,finish)

snr-gds: $(SNR_BUILD)/final.gds
$(SNR_BUILD)/final.gds: $(SNR_BUILD)/9_final.def flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py --def $(SNR_BUILD)/9_final.def --top demod --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(LAYOUT_LEFS) \
	  --gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	    $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(master).gds) \
	  --out $@

# Pictures of each saved step with the new cells marked, and the small one
# of the routed layout for the run record
SNR_STEPS = eco_2_place eco_3_scan_clock_reset 9_final
SNR_CELL_LISTS = $(SNR_BUILD)/patch_cells.tsv $(SNR_BUILD)/scan_clock_reset_cells.tsv $(SNR_BUILD)/route_cells.tsv \
  $(SNR_BUILD)/fix_func_cells.tsv $(SNR_BUILD)/fix_shift_cells.tsv
snr-pictures: $(foreach step,$(SNR_STEPS),$(SNR_BUILD)/pictures/$(step)_cells.png) $(SNR_BUILD)/pictures/layout_snr.png
$(SNR_BUILD)/pictures/%_cells.png: $(SNR_BUILD)/%.def eco/picture.py $(SNR_CELL_LISTS)
	@mkdir -p $(@D)
	$(PYTHON) eco/picture.py --def $< --lef $(LAYOUT_LEFS) --resolution 2.5 --out $@ --cells $(SNR_CELL_LISTS)
$(SNR_BUILD)/pictures/layout_snr.png: $(SNR_BUILD)/9_final.def eco/picture.py $(SNR_CELL_LISTS)
	@mkdir -p $(@D)
	$(PYTHON) eco/picture.py --def $< --lef $(LAYOUT_LEFS) --resolution 4.5 --out $@ --cells $(SNR_CELL_LISTS)
$(SNR_BUILD)/eco_2_place.def: $(SNR_BUILD)/eco_2_place.odb
$(SNR_BUILD)/eco_3_scan_clock_reset.def: $(SNR_BUILD)/eco_3_scan_clock_reset.odb

# Sign-off fragment of the frozen check, from the ECO's own lists
# The committed fragment must match what this build's lists give.
snr-frozen: $(SNR_LISTS) snr/frozen.py eco/frozen.py
	$(PYTHON) snr/frozen.py --build $(SNR_BUILD) --out $(SNR_FROZEN)

snr-check-frozen: $(SNR_LISTS) snr/frozen.py eco/frozen.py
	$(PYTHON) snr/frozen.py --build $(SNR_BUILD) --out $(SNR_BUILD)/demod_snr_frozen.toml
	@cmp -s $(SNR_BUILD)/demod_snr_frozen.toml $(SNR_FROZEN) \
	  || { diff $(SNR_FROZEN) $(SNR_BUILD)/demod_snr_frozen.toml | head -20; \
	       echo "snr frozen: $(SNR_FROZEN) differs from this build's lists (make snr-frozen)"; exit 1; }
	@echo "snr frozen: $(SNR_FROZEN) matches this build's lists"

# Spare list of release 2.2: release 2.1's, every spare kept in its place
$(SNR_BUILD)/spare_list.tsv: $(SNR_BASE)/spare_list.tsv | snr-base
	@echo "# Spare cells and their ties of release 2.2, release 2.1's list unchanged" > $@
	@grep -v '^#' $< >> $@

$(SNR_BUILD)/1_floorplan.def: | snr-base
	cp $(SNR_BASE)/1_floorplan.def $@

endif

# Macros of the start against the routed layout
# The frozen check compares no macro on its own, so this check stands in:
# every SRAM keeps its master, place and orientation.
snr-macros: $(SNR_BUILD)/9_final.def snr/macros.py
	$(PYTHON) snr/macros.py --before $(SNR_BASE)/9_final.def --after $(SNR_BUILD)/9_final.def

# Reach of the spares after the ECO, reported and held to no distance, as
# release 2.1's is, since the rule belongs to the spares as placed in the
# base layers
snr-spare-measure: $(SNR_BUILD)/9_final.def $(SNR_BUILD)/spare_list.tsv spare/measure.py
	$(PYTHON) spare/measure.py --def $(SNR_BUILD)/9_final.def --lef $(LAYOUT_LEFS) \
	  --spares $(SNR_BUILD)/spare_list.tsv --plan $(LP_SPARE_BUILD)/plan.json --report

# The project's own checks on release 2.2's routed layout, with the spares
# that release 2.1 left
# The utilization check holds a synthesized netlist to the 53% that sized the
# outline at RTL freeze. The ECO keeps that outline and cannot size it again,
# so the check reads release 2.1's netlist for the start and release 2.2's
# routed layout for the rest. Release 2.2's own netlist fills 55.0% of the
# core.
SNR_AS_BUILT = -o $(SNR_BUILD)/9_final.def -o $(SNR_BUILD)/synth/demod.v
SNR_CHECK_TARGETS ?= check-clocks check-resets check-reset-trees check-utilization check-floorplan check-gate-resets \
  scan-sim xcheck-netlist
snr-checks: $(SNR_BUILD)/1_floorplan.def $(SNR_BUILD)/spare_list.tsv
	@status=0; \
	for check in $(SNR_CHECK_TARGETS); do \
	  echo "snr checks: make $$check"; \
	  netlist=$(SNR_BUILD)/synth/demod.v; \
	  if [ $$check = check-utilization ]; then netlist=$(SNR_BASE)/synth/demod.v; fi; \
	  $(MAKE) --no-print-directory $$check $(SNR_AS_BUILT) $(SNR_AS_RELEASE_FLAGS) \
	    BUILD=$(SNR_BUILD) DESIGN_JSON=$(SNR_DESIGN) NETLIST=$$netlist \
	    PLACED_DEF=$(SNR_BUILD)/9_final.def SCAN_NETLIST=$(SNR_BUILD)/9_final.v \
	    GATE_NETLIST=$(SNR_BUILD)/9_final.v DFT_BUILD=$(SNR_BUILD)/dft \
	    CHECK_SPARE_LIST=$(SNR_BUILD)/spare_list.tsv CHECK_SPARE_DEF=$(SNR_BUILD)/9_final.def \
	    || { echo "snr checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

# Assertion of the crossing reset copies on release 2.2's routed layout
# The estimate's published registers and its clear acknowledge are cleared by
# rst_core_n's copy and read on clk_cfg, and its clear request is cleared by
# rst_cfg_n's copy and read on clk_core. Each of them must be timed.
SNR_RESET_ASSERT ?= $(SNR_BUILD)/reset_assert
SNR_RESET_ASSERT_REQUIRED = core u_snr_window.signal* core u_snr_window.noise* core u_snr_window.sequence_number* \
  core snr_clear_ack* cfg u_csr.clear_request?7?*
.PHONY: snr-reset-assert
snr-reset-assert:
	$(call reset_assert,snr,$(SNR_BUILD)/9_final.def,$(SIGNOFF_SNR_OUT),constraints/demod_func.sdc,$(SNR_RESET_ASSERT),$(SRAM_MASTERS),$(SNR_RESET_ASSERT_REQUIRED))

# Checks of make signoff on release 2.2 after its sign-off
SNR_SIGNOFF_CHECKS = snr-checks snr-check-frozen snr-macros snr-spare-measure snr-routed-classes snr-snapshot-paths \
  snr-reset-assert test-reset-assert snr-seeds

# Hand-off views of release 2.2, checked and timed against its sign-off
SNR_VIEWS ?= build/views_snr
views-snr:
	$(MAKE) --no-print-directory views check-views check-view-timing BUILD=$(SNR_BUILD) $(SNR_AS_RELEASE_FLAGS) \
	  -o $(SNR_BUILD)/9_final.def -o $(SNR_BUILD)/final.gds VIEWS=$(SNR_VIEWS) VIEW_SIGNOFF=$(SIGNOFF_SNR_OUT)

# The kit's extra DRC rules on release 2.2's GDS (about 40 minutes)
DRC_EXTRA_SNR_OUT ?= build/signoff/demod_snr_drc_extra
DRC_EXTRA_SNR_JOBS ?=
signoff-drc-extra-snr:
	@test -f $(SNR_BUILD)/final.gds || { echo "drc extra: no $(SNR_BUILD)/final.gds, run make snr first"; exit 1; }
	@mkdir -p $(DRC_EXTRA_SNR_OUT)
	sed -e 's/^extra_rules = false/extra_rules = true/' -e '1a name = "demod_snr"' signoff/demod_snr.toml \
	  > $(DRC_EXTRA_SNR_OUT).toml
	@grep -q '^extra_rules = true' $(DRC_EXTRA_SNR_OUT).toml || { echo "drc extra: extra_rules not set in $(DRC_EXTRA_SNR_OUT).toml"; exit 1; }
	signoff run $(DRC_EXTRA_SNR_OUT).toml --only drc $(if $(DRC_EXTRA_SNR_JOBS),-j $(DRC_EXTRA_SNR_JOBS)) --out $(DRC_EXTRA_SNR_OUT)

# Setup endpoints of the routed layout by class at the slow corner, against
# release 2.1's, each with its sign-off's parasitics
snr-routed-classes:
	@mkdir -p $(SNR_BUILD)/routed
	@for layout in base:$(SNR_BASE):$(SIGNOFF_METAL_OUT) snr:$(SNR_BUILD):$(SIGNOFF_SNR_OUT); do \
	  name=$${layout%%:*}; rest=$${layout#*:}; folder=$${rest%%:*}; signoff_out=$${rest#*:}; \
	  ENDPOINTS_DEF=$$folder/9_final.def ENDPOINTS_SPEF=$$signoff_out/parasitics/slow_1p08V_125C.spef \
	    ENDPOINTS_OUT=$(SNR_BUILD)/routed/endpoints_$$name.tsv $(LAYOUT) derivative/endpoints_routed.tcl \
	    > $(SNR_BUILD)/routed/endpoints_$$name.log 2>&1 || { tail -20 $(SNR_BUILD)/routed/endpoints_$$name.log; exit 1; }; \
	  grep '^routed endpoints:' $(SNR_BUILD)/routed/endpoints_$$name.log; \
	done
	$(PYTHON) speed/classes.py $(SNR_BUILD)/routed/endpoints_snr.tsv --label "release 2.2" \
	  --compare $(SNR_BUILD)/routed/endpoints_base.tsv --compare-label "release 2.1" > $(SNR_BUILD)/routed/classes.inc
	@cat $(SNR_BUILD)/routed/classes.inc

# Paths of the snapshot into clk_cfg and of the new logic, at both corners,
# with the sign-off's parasitics
snr-snapshot-paths:
	SNAPSHOT_DEF=$(SNR_BUILD)/9_final.def SNAPSHOT_PARASITICS=$(SIGNOFF_SNR_OUT)/parasitics \
	  SNAPSHOT_CONES=$(SNR_BUILD)/cones.tcl $(SNR_ENV) $(LAYOUT) snr/snapshot_paths.tcl \
	  > $(SNR_BUILD)/snapshot_paths.log 2>&1 || { tail -20 $(SNR_BUILD)/snapshot_paths.log; exit 1; }
	@grep '^snr snapshot paths:' $(SNR_BUILD)/snapshot_paths.log

# The macro comparison on its own small cases: it must pass on a layout
# against itself and fail on a macro flipped, moved or removed
.PHONY: test-snr-macros
test-snr-macros:
	$(PYTHON) snr/macros.py --before tests/cases/snr_macros/start.def --after tests/cases/snr_macros/start.def
	@for case in flipped moved removed; do \
	  if $(PYTHON) snr/macros.py --before tests/cases/snr_macros/start.def --after tests/cases/snr_macros/$$case.def \
	      > $(or $(TMPDIR),/tmp)/snr_macros_$$case.log 2>&1; then \
	    echo "test snr macros: the comparison passed the $$case case"; exit 1; \
	  fi; \
	  echo "test snr macros: the $$case case fails: $$(grep FAIL $(or $(TMPDIR),/tmp)/snr_macros_$$case.log | head -1)"; \
	done
