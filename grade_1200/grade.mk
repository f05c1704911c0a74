# ============================================================================
# grade.mk
# The 1,200 MHz grade, release 1.2
# ============================================================================
# Release 1.1's function, from the patched copy that eco1-source writes,
# implemented anew at a core_clk of 833 ps in release 1.0's slot. The grade
# runs the 1.0 rules in sub-makes with its own folders, constraints and
# settings.

G1200          = grade_1200
G1200_BUILD    = $(BUILD)/g1200
G1200_DESIGN   = $(G1200_BUILD)/design.json
G1200_SYNTH    = $(G1200_BUILD)/synth
G1200_PLACE    = $(G1200_BUILD)/place
G1200_FINAL    = $(G1200_BUILD)/final
G1200_HANDOFF  = $(G1200_BUILD)/handoff
G1200_VIEWS    = $(G1200_BUILD)/views
G1200_CONFIG   = signoff/$(DESIGN)_1200.toml
G1200_SDC      = constraints/func_1200.sdc
G1200_VIEW_SDC = constraints/integration_1200.sdc
G1200_NAME     = $(DESIGN)_1200
G1200_SIGNOFF_OPTIONS ?=

G1200_MAKE = $(MAKE) --no-print-directory RTL_LIST=$(ECO1_SOURCE)/rtl/files.f FUNC_SDC=$(G1200_SDC) \
    GRADE_SETTINGS=$(G1200)/settings.tcl SYNTH_DIR=$(G1200_SYNTH) PLACE_DIR=$(G1200_PLACE) \
    FINAL_DIR=$(G1200_FINAL) HANDOFF_DIR=$(G1200_HANDOFF) VIEW_SDC=$(G1200_VIEW_SDC) \
    SIGNOFF_CONFIG=$(G1200_CONFIG) SIGNOFF_DIR=$(G1200_BUILD)/signoff/full CHECK_DIR=$(G1200_BUILD)/checks

.PHONY: g1200-source g1200-synth g1200-place g1200-final g1200-picture g1200-handoff g1200-views g1200-checks \
        g1200-lef-check g1200-paths g1200-early g1200-ci g1200-signoff \
        g1200-lock

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
$(G1200_DESIGN): $(ECO1_SOURCE)/design.json $(G1200)/design.py
	@mkdir -p $(dir $@)
	@python3 $(G1200)/design.py --source $(ECO1_SOURCE)/design.json --sdc $(G1200_SDC) --output $@
	@echo "g1200: $@ written"

g1200-source: $(G1200_DESIGN)

# ----------------------------------------------------------------------------
# Synthesis and layout
# ----------------------------------------------------------------------------
g1200-synth: g1200-source
	@$(G1200_MAKE) synth

g1200-place: g1200-synth
	@$(G1200_MAKE) place

g1200-final: g1200-place
	@$(G1200_MAKE) final
	@sha256sum $(G1200_FINAL)/$(DESIGN).def

# Final layout by unit, with the threshold mix of each unit
$(G1200_BUILD)/units.png: $(G1200_FINAL)/$(DESIGN).def flow/unit_map.tcl
	@DEF=$< SITES=$(G1200_PLACE)/bitslice_sites.tsv PICTURE=$@ MIX=$(G1200_BUILD)/vt_mix.rpt \
	    $(VIEWER) -no_init -exit flow/unit_map.tcl > $(G1200_BUILD)/units.log 2>&1 \
	    || { tail -20 $(G1200_BUILD)/units.log; exit 1; }
	@cat $(G1200_BUILD)/vt_mix.rpt

g1200-picture: g1200-final
	@$(MAKE) --no-print-directory $(G1200_BUILD)/units.png

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The hand-off views, copied under the grade's names
g1200-handoff: g1200-final
	@$(G1200_MAKE) handoff
	@mkdir -p $(G1200_VIEWS)
	@cp $(G1200_HANDOFF)/$(DESIGN).lef $(G1200_VIEWS)/$(G1200_NAME).lef
	@for corner in $(CORNERS); do \
	    cp $(G1200_HANDOFF)/$(DESIGN)_$$corner.lib $(G1200_VIEWS)/$(G1200_NAME)_$$corner.lib; \
	done

g1200-views: g1200-handoff
	@cp $(G1200_VIEWS)/$(G1200_NAME).lef $(G1200_VIEWS)/$(G1200_NAME)_*.lib $(VIEWS_DIR)/
	@echo "g1200: views/$(G1200_NAME)* renewed"

# The grade's abstract may differ from release 1.0's in its obstructions
# alone, and a copy with one pin moved must be refused.
g1200-lef-check: g1200-handoff
	@python3 $(G1200)/compare_lef.py --released $(VIEWS_DIR)/$(DESIGN).lef --grade $(G1200_VIEWS)/$(G1200_NAME).lef \
	    --report $(G1200_BUILD)/lef_difference.rpt
	@mkdir -p $(G1200_BUILD)/checks/lef_broken
	@python3 $(G1200)/compare_lef.py --released $(VIEWS_DIR)/$(DESIGN).lef --grade $(G1200_VIEWS)/$(G1200_NAME).lef \
	    --move-pin out_valid --report $(G1200_BUILD)/checks/lef_broken/lef_difference.rpt; status=$$?; \
	if [ $$status -eq 1 ]; then echo "g1200: moved pin refused"; else echo "g1200: moved pin not caught"; exit 1; fi

# ----------------------------------------------------------------------------
# Checks and sign-off
# ----------------------------------------------------------------------------
# The floorplan check reads the routed database before fill, whose
# utilization and threshold mix it can judge, since fill counts as cells.
g1200-checks: g1200-handoff
	@status=0; \
	PLACE_DIR=$(G1200_PLACE) DEF=$(G1200_PLACE)/14_eco.def $(CHECK_FLOORPLAN) > $(G1200_FINAL)/check_floorplan.log 2>&1 \
	    || status=1; \
	grep -E '^(check|FAIL|PASS)' $(G1200_FINAL)/check_floorplan.log; \
	for target in check-clocks check-sites check-views check-views-broken; do \
	    $(G1200_MAKE) $$target || status=1; \
	done; \
	$(G1200_MAKE) xcheck CHECK_NETLIST=$(G1200_FINAL)/$(DESIGN).v || status=1; \
	$(G1200_MAKE) scan-check CHECK_NETLIST=$(G1200_FINAL)/$(DESIGN).v SCAN_CHAINS=$(G1200_PLACE)/scan_chains.tsv \
	    || status=1; \
	$(MAKE) --no-print-directory g1200-lef-check || status=1; \
	exit $$status

# Worst paths of the final layout on a sign-off run's parasitics, with the
# slack of release 1.0's ten worst setup and hold ends
G1200_SPEF_DIR ?= $(G1200_BUILD)/signoff/full/parasitics

g1200-paths:
	@mkdir -p $(G1200_BUILD)/worst
	@for corner in SS FF; do \
	    ends=$(G1200)/release_1.0_setup_ends.txt; [ $$corner = FF ] && ends=$(G1200)/release_1.0_hold_ends.txt; \
	    DEF=$(G1200_FINAL)/$(DESIGN).def SPEF=$(G1200_SPEF_DIR)/$$corner.spef CORNER=$$corner ENDPOINTS=$$ends \
	    FUNC_SDC=$(G1200_SDC) $(VIEWER) -no_init -exit scripts/worst_paths.tcl > $(G1200_BUILD)/worst/$$corner.log 2>&1 \
	        || { grep -E '^FAIL' $(G1200_BUILD)/worst/$$corner.log; exit 1; }; \
	    echo "worst paths at $$corner: $(G1200_BUILD)/worst/$$corner.log"; \
	done

g1200-early: g1200-place
	@$(G1200_MAKE) early

# Lock and design description of the grade's configuration, then the flow
# through placement, the floorplan check and the early sign-off. The design
# check goes with the lock, since a checkout without the locked files has
# nothing for the lock check to judge.
g1200-ci: g1200-source
	@start=$$(date +%s); \
	$(SIGNOFF) run $(G1200_CONFIG) --only lock,design -j $(THREADS) --out $(G1200_BUILD)/signoff/lock && \
	$(MAKE) --no-print-directory g1200-place && \
	$(G1200_MAKE) check-floorplan early; status=$$?; \
	echo "g1200-ci: $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

# Lock and design description of the grade's configuration alone
g1200-lock: g1200-source
	@$(SIGNOFF) run $(G1200_CONFIG) --only lock,design -j $(THREADS) --out $(G1200_BUILD)/signoff/lock

# Release 1.0's final DEF is the start of the frozen check, so it is built
# too. Then the grade, its views and own checks, and the whole sign-off run.
g1200-signoff: final g1200-checks
	@status=0; \
	sha256sum $(FINAL_DEF) $(G1200_FINAL)/$(DESIGN).def; \
	$(SIGNOFF) run $(G1200_CONFIG) -j 4 $(G1200_SIGNOFF_OPTIONS) --out $(G1200_BUILD)/signoff/full \
	    > $(G1200_BUILD)/signoff_full.log 2>&1 || status=1; \
	tail -45 $(G1200_BUILD)/signoff_full.log; \
	echo "g1200-signoff: exit $$status"; exit $$status
