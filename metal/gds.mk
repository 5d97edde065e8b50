# GDS comparison of release 2.1 and the kit's extra DRC rules

METAL_BUILD ?= build/metal
PYTHON_EXE ?= python3
METAL_GDS_BASE ?= build/lp/spare/final.gds
METAL_GDS_TOP ?= demod
METAL_GDS_TEST = $(METAL_BUILD)/gds_test

.PHONY: metal-gds-compare test-metal-gds-compare signoff-drc-extra-lp signoff-drc-extra-metal

# Compare every layer but Metal1 to Metal5 and Via1 to Via4 with release 2.0
metal-gds-compare:
	@mkdir -p $(METAL_BUILD)
	$(PYTHON_EXE) metal/gds_compare.py --old $(METAL_GDS_BASE) --new $(METAL_BUILD)/final.gds \
	  --top $(METAL_GDS_TOP) --report $(METAL_BUILD)/gds_compare.txt

# Run the compare on generated layouts, each with its exit code and a line
# that its report must hold
METAL_GDS_COMPARE ?= metal/gds_compare.py

define metal_gds_case
	@echo "gds compare test: $(1), expecting exit $(3)"
	@status=0; \
	$(PYTHON_EXE) $(METAL_GDS_COMPARE) --old $(METAL_GDS_TEST)/base.gds --new $(METAL_GDS_TEST)/$(2).gds $(5) \
	  --report $(METAL_GDS_TEST)/$(1).txt > $(METAL_GDS_TEST)/$(1).log 2>&1 || status=$$?; \
	grep -E '^(verdict|held .*DIFFERS|cell (added|removed)|metal )' $(METAL_GDS_TEST)/$(1).log | sed 's/^/  /'; \
	test $$status -eq $(3) || { echo "gds compare test: $(1) exited $$status"; tail -5 $(METAL_GDS_TEST)/$(1).log; exit 1; }; \
	grep -Eq '$(4)' $(METAL_GDS_TEST)/$(1).log || { echo "gds compare test: $(1) has no line matching $(4)"; exit 1; }
endef

test-metal-gds-compare:
	@rm -rf $(METAL_GDS_TEST)
	$(PYTHON_EXE) metal/gds_cases.py --out $(METAL_GDS_TEST)
	$(call metal_gds_case,base,base,0,^verdict: PASS)
	$(call metal_gds_case,metal_only,metal_only,0,^metal Metal2: [0-9]+/0 added [1-9])
	$(call metal_gds_case,cell_moved,cell_moved,1,^cell added: inv at .5\.280)
	$(call metal_gds_case,cell_swapped,cell_swapped,1,^cell added: inv_spare)
	$(call metal_gds_case,base_layer,base_layer,1,^held [0-9]+/0 GatPoly\.drawing: DIFFERS)
	$(call metal_gds_case,top_metal,top_metal,1,^held [0-9]+/0 TopMetal1\.drawing: DIFFERS)
	$(call metal_gds_case,absent_file,absent,2,^verdict: ERROR.*no file)
	$(call metal_gds_case,absent_top,metal_only,2,^verdict: ERROR.*no cell absent,--top absent)
	@echo "gds compare test: every case gave its verdict"

# Kit's extra DRC rules on release 2.0 and release 2.1
DRC_EXTRA_LP_OUT ?= build/signoff/demod_lp_drc_extra
DRC_EXTRA_METAL_OUT ?= build/signoff/demod_metal_drc_extra

signoff-drc-extra-lp:
	@test -f $(METAL_GDS_BASE) || { echo "drc extra: no $(METAL_GDS_BASE), run make lp first"; exit 1; }
	@mkdir -p $(DRC_EXTRA_LP_OUT)
	sed -e 's/^extra_rules = false/extra_rules = true/' -e '1a name = "demod_lp"' signoff/demod_lp.toml \
	  > $(DRC_EXTRA_LP_OUT).toml
	@grep -q '^extra_rules = true' $(DRC_EXTRA_LP_OUT).toml || { echo "drc extra: extra_rules not set in $(DRC_EXTRA_LP_OUT).toml"; exit 1; }
	signoff run $(DRC_EXTRA_LP_OUT).toml --only drc --out $(DRC_EXTRA_LP_OUT)

signoff-drc-extra-metal:
	@test -f $(METAL_BUILD)/final.gds || { echo "drc extra: no $(METAL_BUILD)/final.gds"; exit 1; }
	@test -f signoff/demod_metal.toml || { echo "drc extra: no signoff/demod_metal.toml"; exit 1; }
	@mkdir -p $(DRC_EXTRA_METAL_OUT)
	sed -e 's/^extra_rules = false/extra_rules = true/' -e '1a name = "demod_metal"' signoff/demod_metal.toml \
	  > $(DRC_EXTRA_METAL_OUT).toml
	@grep -q '^extra_rules = true' $(DRC_EXTRA_METAL_OUT).toml || { echo "drc extra: extra_rules not set in $(DRC_EXTRA_METAL_OUT).toml"; exit 1; }
	signoff run $(DRC_EXTRA_METAL_OUT).toml --only drc --out $(DRC_EXTRA_METAL_OUT)
