# ============================================================================
# compact.mk
# The compact base, release 1.5
# ============================================================================
# Release 1.4's function, from the patched copy that eco2-source writes, so
# that the pair-done flag is ordinary RTL, laid out anew at 1.0 GHz in a
# slot of at most 31,000 um2. The compact base runs the 1.0 rules in
# sub-makes with its own folders and settings.

CP            = compact
CP_BUILD      = $(BUILD)/compact
CP_SOURCE     = $(CP_BUILD)/source
CP_SYNTH      = $(CP_BUILD)/synth
CP_PLACE      = $(CP_BUILD)/place
CP_FINAL      = $(CP_BUILD)/final
CP_HANDOFF    = $(CP_BUILD)/handoff
CP_VIEWS      = $(CP_BUILD)/views
CP_CONFIG     = signoff/$(DESIGN)_compact.toml
CP_NAME       = $(DESIGN)_1.5
CP_LIBRARY    = $(DESIGN)_1_5
CP_PATCHES    = $(wildcard $(CP)/*.patch)
CP_PLANS      = a b c

CP_MAKE = $(MAKE) --no-print-directory RTL_LIST=$(CP_SOURCE)/rtl/files.f GRADE_SETTINGS=$(CP)/settings.tcl \
    SYNTH_DIR=$(CP_SYNTH) PLACE_DIR=$(CP_PLACE) FINAL_DIR=$(CP_FINAL) HANDOFF_DIR=$(CP_HANDOFF) \
    SIGNOFF_CONFIG=$(CP_CONFIG) SIGNOFF_DIR=$(CP_BUILD)/signoff/full CHECK_DIR=$(CP_BUILD)/checks

.PHONY: compact-source compact-synth compact-place compact-final compact-trials

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Release 1.4's copy, with the compact base's own patches if any. Paths
# into release 1.4's copy are pointed at the compact base's own.
$(CP_BUILD)/source.key: FORCE $(ECO2_SOURCE)/design.json
	$(call write_key,sha256sum $(CP)/compact.mk $(CP_PATCHES) $(ECO2_BUILD)/source.key)

$(CP_SOURCE)/design.json: $(CP_BUILD)/source.key
	@rm -rf $(CP_SOURCE) && mkdir -p $(CP_SOURCE)
	@cp -r $(addprefix $(ECO2_SOURCE)/,$(ECO1_COPIED)) $(CP_SOURCE)/
	@for patch in $(CP_PATCHES); do \
	    patch -s -p1 -d $(CP_SOURCE) < $$patch || { echo "compact: $$patch does not apply"; exit 1; }; \
	done
	@sed -i 's#$(ECO2_SOURCE)/#$(CP_SOURCE)/#g' $(CP_SOURCE)/rtl/files.f $(CP_SOURCE)/design.json \
	    $(CP_SOURCE)/tb/charoite_cic_tb.sv
	@if grep -r -l '$(ECO2_SOURCE)/' $(CP_SOURCE)/rtl/files.f $(CP_SOURCE)/design.json $(CP_SOURCE)/tb; then \
	    echo "compact: paths into release 1.4's copy remain"; exit 1; fi
	@echo "compact: sources in $(CP_SOURCE)"

compact-source: $(CP_SOURCE)/design.json

# ----------------------------------------------------------------------------
# Synthesis and layout
# ----------------------------------------------------------------------------
compact-synth: compact-source
	@$(CP_MAKE) synth

compact-place: compact-synth
	@$(CP_MAKE) place

compact-final: compact-place
	@$(CP_MAKE) final
	@sha256sum $(CP_FINAL)/$(DESIGN).def

# Floorplan trials: each candidate of the settings through the tree and
# global routing in a folder of its own, judged there before any detailed
# routing. make -j runs them side by side.
compact-trial-%: compact-synth
	@COMPACT_PLAN=$* $(CP_MAKE) PLACE_DIR=$(CP_BUILD)/trial_$* $(CP_BUILD)/trial_$*/12_global_route.odb \
	    $(CP_BUILD)/trial_$*/reports/congestion.rpt
	@COMPACT_PLAN=$* $(CP_MAKE) PLACE_DIR=$(CP_BUILD)/trial_$* check-floorplan

compact-trials: $(addprefix compact-trial-,$(CP_PLANS))

# Final layout by unit with the spare cells marked, and the threshold mix
$(CP_BUILD)/units.png: $(CP_FINAL)/$(DESIGN).def flow/unit_map.tcl
	@DEF=$< SITES=$(CP_PLACE)/bitslice_sites.tsv PICTURE=$@ MIX=$(CP_BUILD)/vt_mix.rpt SPARES='spare_*' \
	    $(VIEWER) -no_init -exit flow/unit_map.tcl > $(CP_BUILD)/units.log 2>&1 \
	    || { tail -20 $(CP_BUILD)/units.log; exit 1; }
	@cat $(CP_BUILD)/vt_mix.rpt

# Gcells over the router's adjusted capacity at global routing, over the SRAMs
$(CP_BUILD)/congestion.png: $(CP_PLACE)/12_global_route.odb $(CP)/congestion_map.py
	@python3 $(CP)/congestion_map.py --def $(CP_PLACE)/12_global_route.def \
	    --report $(CP_PLACE)/reports/global_route_congestion.rpt --lef $(filter %fakeram_256x128.lef %fakeram7_64x256.lef,$(GDS_LEFS)) \
	    --png $@

compact-picture: compact-final
	@$(MAKE) --no-print-directory $(CP_BUILD)/units.png $(CP_BUILD)/congestion.png
	@$(CP_MAKE) $(CP_PLACE)/reports/congestion.rpt

# Area budget of release 1.4 and of the compact base, each by its own zones
CP_AREA_LEFS = $(filter-out %tech_1x_201209.lef,$(GDS_LEFS))
LP_ZONES     = control:1.080:21.815 delay:21.815:57.065 estimator:57.065:100.608 tone0:100.608:119.328 \
               resampler:119.328:187.754 tone1:187.754:206.474 stream:206.474:224.928 ring_a:224.928:276.368 \
               ring_b:276.368:326.808

compact-area: compact-final
	@mkdir -p $(CP_BUILD)/area
	@python3 $(CP)/area_table.py $(ECO2_FINAL)/$(DESIGN).def --lef $(CP_AREA_LEFS) --zones $(subst $(space),$(comma),$(strip $(LP_ZONES))) \
	    > $(CP_BUILD)/area/release_1.4.rpt
	@zones=$$(FLOW_HOME=$(FLOW_HOME) tclsh $(CP)/zones.tcl) && \
	python3 $(CP)/area_table.py $(CP_FINAL)/$(DESIGN).def --lef $(CP_AREA_LEFS) --zones $$zones \
	    > $(CP_BUILD)/area/release_1.5.rpt
	@echo "compact-area: $(CP_BUILD)/area/release_1.4.rpt, release_1.5.rpt"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The hand-off views under release 1.5's names. The abstract lists its pins
# in release 1.4's order, and each Liberty view gets a library name of its
# own.
compact-handoff: compact-final
	@$(CP_MAKE) handoff
	@mkdir -p $(CP_VIEWS)
	@python3 $(ECO2)/lef_order.py $(CP_HANDOFF)/$(DESIGN).lef $(VIEWS_DIR)/$(LP_NAME).lef $(CP_VIEWS)/$(CP_NAME).lef
	@for corner in $(CORNERS); do \
	    sed -e "s/^library ($(DESIGN)_$$corner)/library ($(CP_LIBRARY)_$$corner)/" \
	        -e "s/^ \* $(DESIGN)_$$corner.lib$$/ * $(CP_NAME)_$$corner.lib/" \
	        -e "s/Generated by make handoff/Generated by make compact-handoff/" \
	        $(CP_HANDOFF)/$(DESIGN)_$$corner.lib > $(CP_VIEWS)/$(CP_NAME)_$$corner.lib; \
	    grep -q "^library ($(CP_LIBRARY)_$$corner)" $(CP_VIEWS)/$(CP_NAME)_$$corner.lib \
	        || { echo "compact: no library line in the $$corner view"; exit 1; }; \
	done

compact-views: compact-handoff
	@cp $(CP_VIEWS)/$(CP_NAME).lef $(CP_VIEWS)/$(CP_NAME)_*.lib $(VIEWS_DIR)/
	@echo "compact: views/$(CP_NAME)* renewed"

# ----------------------------------------------------------------------------
# Checks and sign-off
# ----------------------------------------------------------------------------
# Outline, aspect and pin order against release 1.4, each with a bad copy
# refused
CP_OUTLINE = python3 $(CP)/check_outline.py --def $(CP_FINAL)/$(DESIGN).def --released $(ECO2_FINAL)/$(DESIGN).def

compact-outline: compact-final
	@$(CP_OUTLINE)
	@for damage in swap wide; do \
	    $(CP_OUTLINE) --break $$damage > $(CP_BUILD)/outline_$$damage.log 2>&1; status=$$?; \
	    grep FAIL $(CP_BUILD)/outline_$$damage.log | head -1; \
	    if [ $$status -eq 1 ] && grep -q '^check \(pin_order\|aspect\) *FAIL' $(CP_BUILD)/outline_$$damage.log; then \
	        echo "compact-outline: bad copy ($$damage) refused"; \
	    else echo "compact-outline: bad copy ($$damage) not caught"; exit 1; fi; \
	done

# Spare groups on their grid, with a dropped cell and a moved group refused
compact-spares: compact-final
	@python3 $(CP)/check_spares.py $(CP_FINAL)/$(DESIGN).def
	@grep -h '^spare cells:' $(CP_PLACE)/9_placed.log
	@for damage in drop move; do \
	    python3 $(CP)/check_spares.py $(CP_FINAL)/$(DESIGN).def --break $$damage > $(CP_BUILD)/spares_$$damage.log 2>&1; \
	    status=$$?; grep -m 1 '^FAIL' $(CP_BUILD)/spares_$$damage.log; \
	    if [ $$status -eq 1 ]; then echo "compact-spares: bad copy ($$damage) refused"; \
	    else echo "compact-spares: bad copy ($$damage) not caught"; exit 1; fi; \
	done

# The floorplan check reads the routed database before fill, whose
# utilization and threshold mix it can judge, since fill counts as cells.
compact-checks: compact-handoff compact-source
	@status=0; \
	PLACE_DIR=$(CP_PLACE) DEF=$(CP_PLACE)/14_eco.def GRADE_SETTINGS=$(CP)/settings.tcl $(CHECK_FLOORPLAN) \
	    > $(CP_FINAL)/check_floorplan.log 2>&1 || status=1; \
	grep -E '^(check|FAIL|PASS)' $(CP_FINAL)/check_floorplan.log; \
	$(MAKE) --no-print-directory compact-outline compact-spares || status=1; \
	for target in check-clocks check-sites check-views check-views-broken; do \
	    $(CP_MAKE) $$target || status=1; \
	done; \
	$(CP_MAKE) xcheck CHECK_NETLIST=$(CP_FINAL)/$(DESIGN).v || status=1; \
	$(CP_MAKE) scan-check CHECK_NETLIST=$(CP_FINAL)/$(DESIGN).v SCAN_CHAINS=$(CP_PLACE)/scan_chains.tsv \
	    || status=1; \
	$(MAKE) --no-print-directory compact-trace compact-trace-broken compact-unit || status=1; \
	exit $$status

# Release 1.4's final DEF is the start of the frozen check, so it is built
# too. Then the compact base, its views and own checks, and the whole
# sign-off run with its record.
CP_SIGNOFF_OPTIONS ?= --record

compact-signoff: eco2-layout compact-checks
	@status=0; \
	sha256sum $(ECO2_FINAL)/$(DESIGN).def $(CP_FINAL)/$(DESIGN).def; \
	$(SIGNOFF) run $(CP_CONFIG) -j 4 $(CP_SIGNOFF_OPTIONS) --out $(CP_BUILD)/signoff/full \
	    > $(CP_BUILD)/signoff_full.log 2>&1 || status=1; \
	tail -45 $(CP_BUILD)/signoff_full.log; \
	echo "compact-signoff: exit $$status"; exit $$status

include $(CP)/tests.mk

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
# Workload power by group, unit and SRAM of release 1.4 and of the compact
# base, each from its whole sign-off run, with the units of its final layout
ECO2_POWER_RUN ?= $(ECO2_BUILD)/signoff/full
CP_POWER_RUN   ?= $(CP_BUILD)/signoff/full

define compact_power_table
	@test -f $(2)/report.json || { echo "compact-power: no sign-off run in $(2)"; exit 1; }
	@mkdir -p $(CP_BUILD)/power
	@DEF=$(1) PICTURE=$(CP_BUILD)/power/units_$(3).png LABELS=$(CP_BUILD)/power/labels_$(3).tsv SPARES='spare_*' \
	    $(VIEWER) -no_init -exit flow/unit_map.tcl > $(CP_BUILD)/power/labels_$(3).log 2>&1 \
	    || { tail -20 $(CP_BUILD)/power/labels_$(3).log; exit 1; }
	@python3 $(LP)/power_split.py --run $(2) --labels $(CP_BUILD)/power/labels_$(3).tsv \
	    --added fakeram_256x128=1.5 fakeram7_64x256=1.0 --output runs/compact_power_$(3).rpt > /dev/null
	@echo "compact-power: runs/compact_power_$(3).rpt"
endef

compact-power:
	$(call compact_power_table,$(ECO2_FINAL)/$(DESIGN).def,$(ECO2_POWER_RUN),1.4)
	$(call compact_power_table,$(CP_FINAL)/$(DESIGN).def,$(CP_POWER_RUN),1.5)

# Worst paths of the final layout on a sign-off run's parasitics, with the
# enable of every clock gate of the base
CP_SPEF_DIR ?= $(CP_BUILD)/signoff/full/parasitics

compact-paths:
	@mkdir -p $(CP_BUILD)/worst
	@for corner in SS FF; do \
	    DEF=$(CP_FINAL)/$(DESIGN).def SPEF=$(CP_SPEF_DIR)/$$corner.spef CORNER=$$corner GRADE_SETTINGS=$(CP)/settings.tcl \
	    ENDPOINTS=$(LP)/gate_enable_ends.txt $(VIEWER) -no_init -exit scripts/worst_paths.tcl \
	        > $(CP_BUILD)/worst/$$corner.log 2>&1 || { grep -E '^FAIL' $(CP_BUILD)/worst/$$corner.log; exit 1; }; \
	    echo "worst paths at $$corner: $(CP_BUILD)/worst/$$corner.log"; \
	done
