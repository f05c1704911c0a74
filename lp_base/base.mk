# ============================================================================
# base.mk
# The low-power base, release 1.3
# ============================================================================
# Release 1.1's function, from the patched copy that eco1-source writes,
# with the base's RTL patch, implemented anew at 1.0 GHz in release 1.0's
# slot. The base runs the 1.0 rules in sub-makes with its own folders and
# settings.

LP            = lp_base
LP_BUILD      = $(BUILD)/lp
LP_SOURCE     = $(LP_BUILD)/source
LP_SYNTH      = $(LP_BUILD)/synth
LP_PLACE      = $(LP_BUILD)/place
LP_FINAL      = $(LP_BUILD)/final
LP_HANDOFF    = $(LP_BUILD)/handoff
LP_VIEWS      = $(LP_BUILD)/views
LP_CONFIG     = signoff/$(DESIGN)_lp.toml
LP_NAME       = $(DESIGN)_lp
LP_PATCHES    = $(wildcard $(LP)/*.patch)
LP_SIGNOFF_OPTIONS ?=

LP_MAKE = $(MAKE) --no-print-directory RTL_LIST=$(LP_SOURCE)/rtl/files.f GRADE_SETTINGS=$(LP)/settings.tcl \
    SYNTH_DIR=$(LP_SYNTH) PLACE_DIR=$(LP_PLACE) FINAL_DIR=$(LP_FINAL) HANDOFF_DIR=$(LP_HANDOFF) \
    SIGNOFF_CONFIG=$(LP_CONFIG) SIGNOFF_DIR=$(LP_BUILD)/signoff/full CHECK_DIR=$(LP_BUILD)/checks

.PHONY: lp-source lp-synth lp-place lp-final lp-picture lp-handoff lp-views lp-checks lp-lef-check lp-trace \
        lp-paths lp-early lp-function lp-ci lp-signoff lp-trace-broken lp-gate-tests

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Release 1.1's copy with the base's patch. Paths into the 1.1 copy are
# pointed at the base's own.
$(LP_BUILD)/source.key: FORCE $(ECO1_SOURCE)/design.json
	$(call write_key,sha256sum $(LP)/base.mk $(LP_PATCHES) $(ECO1_BUILD)/source.key)

$(LP_SOURCE)/design.json: $(LP_BUILD)/source.key
	@rm -rf $(LP_SOURCE) && mkdir -p $(LP_SOURCE)
	@cp -r $(addprefix $(ECO1_SOURCE)/,$(ECO1_COPIED)) $(LP_SOURCE)/
	@for patch in $(LP_PATCHES); do \
	    patch -s -p1 -d $(LP_SOURCE) < $$patch || { echo "lp: $$patch does not apply"; exit 1; }; \
	done
	@sed -i 's#$(ECO1_SOURCE)/#$(LP_SOURCE)/#g' $(LP_SOURCE)/rtl/files.f $(LP_SOURCE)/design.json \
	    $(LP_SOURCE)/tb/charoite_cic_tb.sv
	@if grep -r -l '$(ECO1_SOURCE)/' $(LP_SOURCE)/rtl/files.f $(LP_SOURCE)/design.json $(LP_SOURCE)/tb; then \
	    echo "lp: paths into release 1.1's copy remain"; exit 1; fi
	@echo "lp: sources patched in $(LP_SOURCE)"

lp-source: $(LP_SOURCE)/design.json

# ----------------------------------------------------------------------------
# Synthesis and layout
# ----------------------------------------------------------------------------
lp-synth: lp-source
	@$(LP_MAKE) synth

lp-place: lp-synth
	@$(LP_MAKE) place

lp-final: lp-place
	@$(LP_MAKE) final
	@sha256sum $(LP_FINAL)/$(DESIGN).def

# Final layout by unit with the spare cells marked, and the threshold mix
$(LP_BUILD)/units.png: $(LP_FINAL)/$(DESIGN).def flow/unit_map.tcl
	@DEF=$< SITES=$(LP_PLACE)/bitslice_sites.tsv PICTURE=$@ MIX=$(LP_BUILD)/vt_mix.rpt SPARES='spare_*' \
	    $(VIEWER) -no_init -exit flow/unit_map.tcl > $(LP_BUILD)/units.log 2>&1 \
	    || { tail -20 $(LP_BUILD)/units.log; exit 1; }
	@cat $(LP_BUILD)/vt_mix.rpt

lp-picture: lp-final
	@$(MAKE) --no-print-directory $(LP_BUILD)/units.png

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The hand-off views, copied under the base's names. Each Liberty view gets
# a library name of its own, so that it can share a timing session with the
# views of another release.
lp-handoff: lp-final
	@$(LP_MAKE) handoff
	@mkdir -p $(LP_VIEWS)
	@cp $(LP_HANDOFF)/$(DESIGN).lef $(LP_VIEWS)/$(LP_NAME).lef
	@for corner in $(CORNERS); do \
	    sed -e "s/^library ($(DESIGN)_$$corner)/library ($(LP_NAME)_$$corner)/" \
	        $(LP_HANDOFF)/$(DESIGN)_$$corner.lib > $(LP_VIEWS)/$(LP_NAME)_$$corner.lib; \
	    grep -q "^library ($(LP_NAME)_$$corner)" $(LP_VIEWS)/$(LP_NAME)_$$corner.lib \
	        || { echo "lp: no library line in the $$corner view"; exit 1; }; \
	done

lp-views: lp-handoff
	@cp $(LP_VIEWS)/$(LP_NAME).lef $(LP_VIEWS)/$(LP_NAME)_*.lib $(VIEWS_DIR)/
	@echo "lp: views/$(LP_NAME)* renewed"

# The base's abstract may differ from release 1.0's in its obstructions
# alone, and a copy with one pin moved must be refused.
lp-lef-check: lp-handoff
	@python3 $(G1200)/compare_lef.py --released $(VIEWS_DIR)/$(DESIGN).lef --grade $(LP_VIEWS)/$(LP_NAME).lef \
	    --report $(LP_BUILD)/lef_difference.rpt
	@mkdir -p $(LP_BUILD)/checks/lef_broken
	@python3 $(G1200)/compare_lef.py --released $(VIEWS_DIR)/$(DESIGN).lef --grade $(LP_VIEWS)/$(LP_NAME).lef \
	    --move-pin out_valid --report $(LP_BUILD)/checks/lef_broken/lef_difference.rpt; status=$$?; \
	if [ $$status -eq 1 ]; then echo "lp: moved pin refused"; else echo "lp: moved pin not caught"; exit 1; fi

# ----------------------------------------------------------------------------
# Checks and sign-off
# ----------------------------------------------------------------------------
# The floorplan check reads the routed database before fill, whose
# utilization and threshold mix it can judge, since fill counts as cells.
lp-checks: lp-handoff lp-source
	@status=0; \
	PLACE_DIR=$(LP_PLACE) DEF=$(LP_PLACE)/14_eco.def $(CHECK_FLOORPLAN) > $(LP_FINAL)/check_floorplan.log 2>&1 \
	    || status=1; \
	grep -E '^(check|FAIL|PASS)' $(LP_FINAL)/check_floorplan.log; \
	for target in check-clocks check-sites check-views check-views-broken; do \
	    $(LP_MAKE) $$target || status=1; \
	done; \
	$(LP_MAKE) xcheck CHECK_NETLIST=$(LP_FINAL)/$(DESIGN).v || status=1; \
	$(LP_MAKE) scan-check CHECK_NETLIST=$(LP_FINAL)/$(DESIGN).v SCAN_CHAINS=$(LP_PLACE)/scan_chains.tsv \
	    || status=1; \
	$(MAKE) --no-print-directory lp-lef-check || status=1; \
	$(MAKE) --no-print-directory lp-trace || status=1; \
	$(MAKE) --no-print-directory lp-trace-broken lp-gate-tests || status=1; \
	exit $$status

# Worst paths of the final layout on a sign-off run's parasitics
LP_SPEF_DIR ?= $(LP_BUILD)/signoff/full/parasitics

lp-paths:
	@mkdir -p $(LP_BUILD)/worst
	@for corner in SS FF; do \
	    DEF=$(LP_FINAL)/$(DESIGN).def SPEF=$(LP_SPEF_DIR)/$$corner.spef CORNER=$$corner \
	    $(VIEWER) -no_init -exit scripts/worst_paths.tcl > $(LP_BUILD)/worst/$$corner.log 2>&1 \
	        || { grep -E '^FAIL' $(LP_BUILD)/worst/$$corner.log; exit 1; }; \
	    echo "worst paths at $$corner: $(LP_BUILD)/worst/$$corner.log"; \
	done

lp-early: lp-place
	@$(LP_MAKE) early

# Lock, design and testbench of the base's configuration on its RTL, with
# coverage and mutants
lp-function: lp-source
	$(SIGNOFF) run $(LP_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out $(LP_BUILD)/signoff/function

# Lock, design and testbench, then the flow through placement, the floorplan
# check and the early sign-off, as CI runs them
lp-ci: lp-source
	@start=$$(date +%s); \
	$(SIGNOFF) run $(LP_CONFIG) --only lock,design,bench -j $(THREADS) --out $(LP_BUILD)/signoff/bench && \
	$(MAKE) --no-print-directory lp-place && \
	$(LP_MAKE) check-floorplan early; status=$$?; \
	echo "lp-ci: $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

# Release 1.0's final DEF is the start of the frozen check, so it is built
# too. Then the base, its views and own checks, and the whole sign-off run.
lp-signoff: final lp-checks
	@status=0; \
	sha256sum $(FINAL_DEF) $(LP_FINAL)/$(DESIGN).def; \
	$(SIGNOFF) run $(LP_CONFIG) -j 4 $(LP_SIGNOFF_OPTIONS) --out $(LP_BUILD)/signoff/full \
	    > $(LP_BUILD)/signoff_full.log 2>&1 || status=1; \
	tail -45 $(LP_BUILD)/signoff_full.log; \
	echo "lp-signoff: exit $$status"; exit $$status

# ----------------------------------------------------------------------------
# Port traces and clock gate tests
# ----------------------------------------------------------------------------
# Every testbench run on release 1.1's RTL and on the base's, compared cycle
# for cycle at the ports. A copy of the base's RTL with one output changed
# while it is not valid must be refused.
lp-trace: lp-source
	@python3 $(LP)/trace/compare.py $(ECO1_SOURCE) $(LP_SOURCE) $(LP_BUILD)/trace/compare

lp-trace-broken: lp-source
	@mkdir -p $(LP_BUILD)/trace
	@python3 $(LP)/trace/compare.py $(ECO1_SOURCE) $(LP_SOURCE) $(LP_BUILD)/trace/broken --break rtl \
	    > $(LP_BUILD)/trace/broken.log 2>&1; status=$$?; \
	grep -m 3 -E 'FAIL' $(LP_BUILD)/trace/broken.log; \
	if [ $$status -eq 1 ] && grep -q 'first difference' $(LP_BUILD)/trace/broken.log; then \
	    echo "lp-trace: changed trace refused"; else echo "lp-trace: changed trace not caught"; exit 1; fi

# Unit testbench of the gated SRAM wrapper and the gate checks in every
# testbench run, with their broken copies
lp-gate-tests: lp-source
	@$(LP)/tests/run.sh $(LP_SOURCE) $(LP_BUILD)/gate_tests
