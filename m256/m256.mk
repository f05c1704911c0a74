# ============================================================================
# m256.mk
# The memory derivative, release 1.6
# ============================================================================
# Release 1.5's function on four SRAMs: the symbol ring on two 256x256
# macros and the tone responses on one, the delay profile on its 64x256.
# The copy of the RTL is release 1.5's (as compact-source writes it) with
# the derivative's patch; it is laid out in release 1.5's outline and pins
# by the 1.0 rules in sub-makes with the derivative's folders, settings,
# constraints and SRAM masters.

M6            = m256
M6_BUILD      = $(BUILD)/m256
M6_SOURCE     = $(M6_BUILD)/source
M6_SYNTH      = $(M6_BUILD)/synth
M6_PLACE      = $(M6_BUILD)/place
M6_FINAL      = $(M6_BUILD)/final
M6_HANDOFF    = $(M6_BUILD)/handoff
M6_VIEWS      = $(M6_BUILD)/views
M6_SDC        = $(M6_BUILD)/constraints
M6_CONFIG     = signoff/$(DESIGN)_m256.toml
M6_NAME       = $(DESIGN)_1.6
M6_LIBRARY    = $(DESIGN)_1_6
M6_PATCHES    = $(wildcard $(M6)/*.patch)
M6_PLANS      = a b c
M6_SRAMS      = fakeram7_256x256 fakeram7_64x256
M6_MODEL      = $(M6)/fakeram7_256x256.v
M6_MODELS     = $(CURDIR)/$(M6_SOURCE)/tb/macros/fakeram7_256x256.v $(CURDIR)/tb/macros/fakeram7_64x256.v
M6_LEFS       = $(filter-out %fakeram_256x128.lef,$(GDS_LEFS)) $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef

# Release 1.0's stage scripts for the macros and the bit-slice registers
# name its seven SRAMs, so the derivative runs them through its own scripts
# (flow/../m256/NAME.tcl), whose keys also hash what they read.
M6_MAKE = $(MAKE) --no-print-directory RTL_LIST=$(M6_SOURCE)/rtl/files.f GRADE_SETTINGS=$(M6)/settings.tcl \
    SYNTH_DIR=$(M6_SYNTH) PLACE_DIR=$(M6_PLACE) FINAL_DIR=$(M6_FINAL) HANDOFF_DIR=$(M6_HANDOFF) \
    SIGNOFF_CONFIG=$(M6_CONFIG) SIGNOFF_DIR=$(M6_BUILD)/signoff/full CHECK_DIR=$(M6_BUILD)/checks \
    FUNC_SDC=$(M6_SDC)/func.sdc SHIFT_SDC=$(M6_SDC)/scan_shift.sdc SRAM_MACROS="$(M6_SRAMS)" \
    GDS_LEFS="$(M6_LEFS)" SRAM_MODELS="$(M6_MODELS)" \
    script_2_macros=../$(M6)/macros script_6_bitslice=../$(M6)/bitslice \
    STAGE_KEY_INPUTS="$(M6)/derive.tcl flow/macros.tcl flow/bitslice.tcl"

.PHONY: m256-source m256-constraints m256-synth m256-place m256-final m256-trials

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Release 1.5's copy with the derivative's patch and its 256x256 model.
# Paths into release 1.5's copy are pointed at the derivative's own.
$(M6_BUILD)/source.key: FORCE $(CP_SOURCE)/design.json
	$(call write_key,sha256sum $(M6)/m256.mk $(M6_PATCHES) $(M6_MODEL) $(CP_BUILD)/source.key)

$(M6_SOURCE)/design.json: $(M6_BUILD)/source.key
	@rm -rf $(M6_SOURCE) && mkdir -p $(M6_SOURCE)
	@cp -r $(addprefix $(CP_SOURCE)/,$(ECO1_COPIED)) $(M6_SOURCE)/
	@for patch in $(M6_PATCHES); do \
	    patch -s -p1 -d $(M6_SOURCE) < $$patch || { echo "m256: $$patch does not apply"; exit 1; }; \
	done
	@cp $(M6_MODEL) $(M6_SOURCE)/tb/macros/
	@sed -i 's#$(CP_SOURCE)/#$(M6_SOURCE)/#g' $(M6_SOURCE)/rtl/files.f $(M6_SOURCE)/design.json \
	    $(M6_SOURCE)/tb/charoite_cic_tb.sv
	@if grep -r -l '$(CP_SOURCE)/' $(M6_SOURCE)/rtl/files.f $(M6_SOURCE)/design.json $(M6_SOURCE)/tb; then \
	    echo "m256: paths into release 1.5's copy remain"; exit 1; fi
	@echo "m256: sources in $(M6_SOURCE)"

m256-source: $(M6_SOURCE)/design.json

# The 1.0 constraints with the derivative's SRAM master in the list that
# carries the SRAMs' derate; every other line as released.
$(M6_SDC)/%.sdc: constraints/%.sdc $(M6)/m256.mk
	@mkdir -p $(M6_SDC)
	@test $$(grep -c 'fakeram_256x128' $<) -eq 1 || { echo "m256: no single SRAM list in $<"; exit 1; }
	@sed -e 's#\*/fakeram_256x128 #*/fakeram7_256x256 #' \
	    -e '3a\# Written by make (m256/m256.mk) from constraints/$*.sdc for the memory derivative:\n# only the SRAM masters of the derate differ.' $< > $@
	@test $$(grep -c '{\*/fakeram7_256x256 \*/fakeram7_64x256}' $@) -eq 1 || { echo "m256: SRAM list not replaced in $@"; exit 1; }

m256-constraints: $(M6_SDC)/func.sdc $(M6_SDC)/scan_shift.sdc

# ----------------------------------------------------------------------------
# Synthesis and layout
# ----------------------------------------------------------------------------
m256-synth: m256-source m256-constraints
	@$(M6_MAKE) synth

m256-place: m256-synth
	@$(M6_MAKE) place

m256-final: m256-place
	@$(M6_MAKE) final
	@sha256sum $(M6_FINAL)/$(DESIGN).def

# Floorplan trials: each candidate through the tree and global routing in
# a folder of its own, judged there before any detailed routing. The
# trials share one source and synthesis, so they run side by side in one
# recipe after it.
M6_TRIAL = $(M6_MAKE) PLACE_DIR=$(M6_BUILD)/trial_$(1) $(M6_BUILD)/trial_$(1)/12_global_route.odb \
    $(M6_BUILD)/trial_$(1)/reports/congestion.rpt check-floorplan

m256-trial-%: m256-synth
	@M256_PLAN=$* $(call M6_TRIAL,$*)

m256-trials: m256-synth
	@mkdir -p $(M6_BUILD)
	@pids=; for plan in $(M6_PLANS); do \
	    M256_PLAN=$$plan $(call M6_TRIAL,$$plan) > $(M6_BUILD)/trial_$$plan.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for plan in $(M6_PLANS); do echo "trial $$plan:"; grep -E '^(check|FAIL|PASS)|Error' $(M6_BUILD)/trial_$$plan.log; done; \
	exit $$status

# ----------------------------------------------------------------------------
# Pictures and tables
# ----------------------------------------------------------------------------
# Final layout by unit with the spare cells marked, and the threshold mix.
# Release 1.0's unit map tries the ring control's prefix before the ring
# banks', so the derivative's own map tries the wrappers first.
$(M6_BUILD)/units.png: $(M6_FINAL)/$(DESIGN).def $(M6)/unit_map.tcl
	@DEF=$< SITES=$(M6_PLACE)/bitslice_sites.tsv PICTURE=$@ MIX=$(M6_BUILD)/vt_mix.rpt SPARES='spare_*' \
	    GRADE_SETTINGS=$(M6)/settings.tcl $(VIEWER) -no_init -exit $(M6)/unit_map.tcl > $(M6_BUILD)/units.log 2>&1 \
	    || { tail -20 $(M6_BUILD)/units.log; exit 1; }
	@cat $(M6_BUILD)/vt_mix.rpt

# Gcells over the router's adjusted capacity at global routing, over the SRAMs
$(M6_BUILD)/congestion.png: $(M6_PLACE)/12_global_route.odb $(CP)/congestion_map.py
	@python3 $(CP)/congestion_map.py --def $(M6_PLACE)/12_global_route.def \
	    --report $(M6_PLACE)/reports/global_route_congestion.rpt --lef $(filter %fakeram7_256x256.lef %fakeram7_64x256.lef,$(M6_LEFS)) \
	    --png $@

m256-picture: m256-final
	@$(MAKE) --no-print-directory $(M6_BUILD)/units.png $(M6_BUILD)/congestion.png
	@$(M6_MAKE) $(M6_FINAL)/routed.png

# Area budget of release 1.5 and of the derivative, each by its own zones
M6_AREA_LEFS = $(filter-out %tech_1x_201209.lef,$(M6_LEFS)) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

m256-area: m256-final
	@mkdir -p $(M6_BUILD)/area
	@zones=$$(FLOW_HOME=$(FLOW_HOME) tclsh $(CP)/zones.tcl) && \
	python3 $(M6)/area_table.py $(CP_FINAL)/$(DESIGN).def --lef $(M6_AREA_LEFS) --zones $$zones \
	    > $(M6_BUILD)/area/release_1.5.rpt
	@zones=$$(FLOW_HOME=$(FLOW_HOME) GRADE_SETTINGS=$(M6)/settings.tcl tclsh $(M6)/zones.tcl) && \
	python3 $(M6)/area_table.py $(M6_FINAL)/$(DESIGN).def --lef $(M6_AREA_LEFS) --zones $$zones \
	    > $(M6_BUILD)/area/release_1.6.rpt
	@echo "m256-area: $(M6_BUILD)/area/release_1.5.rpt, release_1.6.rpt"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The hand-off views under release 1.6's names. The abstract lists its pins
# in release 1.5's order, and each Liberty view gets a library name of its
# own.
m256-handoff: m256-final
	@$(M6_MAKE) handoff
	@mkdir -p $(M6_VIEWS)
	@python3 $(ECO2)/lef_order.py $(M6_HANDOFF)/$(DESIGN).lef $(VIEWS_DIR)/$(CP_NAME).lef $(M6_VIEWS)/$(M6_NAME).lef
	@for corner in $(CORNERS); do \
	    sed -e "s/^library ($(DESIGN)_$$corner)/library ($(M6_LIBRARY)_$$corner)/" \
	        -e "s/^ \* $(DESIGN)_$$corner.lib$$/ * $(M6_NAME)_$$corner.lib/" \
	        -e "s/Generated by make handoff/Generated by make m256-handoff/" \
	        $(M6_HANDOFF)/$(DESIGN)_$$corner.lib > $(M6_VIEWS)/$(M6_NAME)_$$corner.lib; \
	    grep -q "^library ($(M6_LIBRARY)_$$corner)" $(M6_VIEWS)/$(M6_NAME)_$$corner.lib \
	        || { echo "m256: no library line in the $$corner view"; exit 1; }; \
	done

m256-views: m256-handoff
	@cp $(M6_VIEWS)/$(M6_NAME).lef $(M6_VIEWS)/$(M6_NAME)_*.lib $(VIEWS_DIR)/
	@echo "m256: views/$(M6_NAME)* renewed"

# The abstract's boundary against release 1.5's: outline and pins equal,
# only the obstructions may differ
m256-abstract: m256-handoff
	@python3 $(M6)/compare_abstract.py $(VIEWS_DIR)/$(CP_NAME).lef $(M6_VIEWS)/$(M6_NAME).lef
	@python3 $(M6)/compare_abstract.py $(VIEWS_DIR)/$(CP_NAME).lef $(M6_VIEWS)/$(M6_NAME).lef --break \
	    > $(M6_BUILD)/abstract_broken.log 2>&1; status=$$?; grep -m 1 '^FAIL' $(M6_BUILD)/abstract_broken.log; \
	if [ $$status -eq 1 ]; then echo "m256-abstract: moved pin refused"; \
	else echo "m256-abstract: moved pin not caught"; exit 1; fi

# ----------------------------------------------------------------------------
# Checks and sign-off
# ----------------------------------------------------------------------------
# Outline, aspect and pin order against release 1.5, each with a bad copy
# refused
M6_OUTLINE = python3 $(CP)/check_outline.py --def $(M6_FINAL)/$(DESIGN).def --released $(CP_FINAL)/$(DESIGN).def

m256-outline: m256-final
	@$(M6_OUTLINE)
	@for damage in swap wide; do \
	    $(M6_OUTLINE) --break $$damage > $(M6_BUILD)/outline_$$damage.log 2>&1; status=$$?; \
	    grep FAIL $(M6_BUILD)/outline_$$damage.log | head -1; \
	    if [ $$status -eq 1 ] && grep -q '^check \(pin_order\|aspect\) *FAIL' $(M6_BUILD)/outline_$$damage.log; then \
	        echo "m256-outline: bad copy ($$damage) refused"; \
	    else echo "m256-outline: bad copy ($$damage) not caught"; exit 1; fi; \
	done

# Spare groups on their grid, with a dropped cell and a moved group refused
m256-spares: m256-final
	@python3 $(CP)/check_spares.py $(M6_FINAL)/$(DESIGN).def
	@grep -h '^spare cells:' $(M6_PLACE)/9_placed.log
	@for damage in drop move; do \
	    python3 $(CP)/check_spares.py $(M6_FINAL)/$(DESIGN).def --break $$damage > $(M6_BUILD)/spares_$$damage.log 2>&1; \
	    status=$$?; grep -m 1 '^FAIL' $(M6_BUILD)/spares_$$damage.log; \
	    if [ $$status -eq 1 ]; then echo "m256-spares: bad copy ($$damage) refused"; \
	    else echo "m256-spares: bad copy ($$damage) not caught"; exit 1; fi; \
	done

# The floorplan check reads the routed database before fill, whose
# utilization and threshold mix it can judge, since fill counts as cells.
m256-checks: m256-handoff m256-source
	@status=0; \
	PLACE_DIR=$(M6_PLACE) DEF=$(M6_PLACE)/14_eco.def GRADE_SETTINGS=$(M6)/settings.tcl $(CHECK_FLOORPLAN) \
	    > $(M6_FINAL)/check_floorplan.log 2>&1 || status=1; \
	grep -E '^(check|FAIL|PASS)' $(M6_FINAL)/check_floorplan.log; \
	$(MAKE) --no-print-directory m256-outline m256-spares m256-abstract || status=1; \
	for target in check-clocks check-sites check-views check-views-broken; do \
	    $(M6_MAKE) $$target || status=1; \
	done; \
	$(M6_MAKE) xcheck CHECK_NETLIST=$(M6_FINAL)/$(DESIGN).v || status=1; \
	$(M6_MAKE) scan-check CHECK_NETLIST=$(M6_FINAL)/$(DESIGN).v SCAN_CHAINS=$(M6_PLACE)/scan_chains.tsv \
	    || status=1; \
	$(MAKE) --no-print-directory m256-trace m256-trace-broken m256-unit m256-tests || status=1; \
	exit $$status

# Release 1.5's final DEF is the start of the frozen check, so it is built
# too. Then the derivative, its views and own checks, and the whole
# sign-off run with its record.
M6_SIGNOFF_OPTIONS ?= --record

m256-signoff: compact-final m256-checks
	@status=0; \
	sha256sum $(CP_FINAL)/$(DESIGN).def $(M6_FINAL)/$(DESIGN).def; \
	$(SIGNOFF) run $(M6_CONFIG) -j 4 $(M6_SIGNOFF_OPTIONS) --out $(M6_BUILD)/signoff/full \
	    > $(M6_BUILD)/signoff_full.log 2>&1 || status=1; \
	tail -45 $(M6_BUILD)/signoff_full.log; \
	echo "m256-signoff: exit $$status"; exit $$status

include $(M6)/tests.mk

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
# Workload power by group, unit and SRAM of release 1.5 and of the
# derivative, each from its whole sign-off run, with the units of its final
# layout. Both tables count the ring banks' wrapper cells under the wrappers.
CP_POWER_RUN ?= $(CP_BUILD)/signoff/full
M6_POWER_RUN ?= $(M6_BUILD)/signoff/full

define m256_power_table
	@test -f $(2)/report.json || { echo "m256-power: no sign-off run in $(2)"; exit 1; }
	@mkdir -p $(M6_BUILD)/power
	@DEF=$(1) PICTURE=$(M6_BUILD)/power/units_$(3).png LABELS=$(M6_BUILD)/power/labels_$(3).tsv SPARES='spare_*' \
	    GRADE_SETTINGS=$(4) $(VIEWER) -no_init -exit $(M6)/unit_map.tcl > $(M6_BUILD)/power/labels_$(3).log 2>&1 \
	    || { tail -20 $(M6_BUILD)/power/labels_$(3).log; exit 1; }
	@python3 $(LP)/power_split.py --run $(2) --labels $(M6_BUILD)/power/labels_$(3).tsv \
	    --added $(5) --output runs/m256_power_$(3).rpt > /dev/null
	@echo "m256-power: runs/m256_power_$(3).rpt"
endef

m256-power:
	$(call m256_power_table,$(CP_FINAL)/$(DESIGN).def,$(CP_POWER_RUN),1.5,$(CP)/settings.tcl,fakeram_256x128=1.5 fakeram7_64x256=1.0)
	$(call m256_power_table,$(M6_FINAL)/$(DESIGN).def,$(M6_POWER_RUN),1.6,$(M6)/settings.tcl,fakeram7_256x256=3.0 fakeram7_64x256=1.0)

# Worst paths of the final layout on a sign-off run's parasitics, with the
# enable of every clock gate of the base
M6_SPEF_DIR ?= $(M6_BUILD)/signoff/full/parasitics

m256-paths:
	@mkdir -p $(M6_BUILD)/worst
	@for corner in SS FF; do \
	    DEF=$(M6_FINAL)/$(DESIGN).def SPEF=$(M6_SPEF_DIR)/$$corner.spef CORNER=$$corner GRADE_SETTINGS=$(M6)/settings.tcl \
	    ENDPOINTS=$(LP)/gate_enable_ends.txt $(VIEWER) -no_init -exit scripts/worst_paths.tcl \
	        > $(M6_BUILD)/worst/$$corner.log 2>&1 || { grep -E '^(FAIL|Error)' $(M6_BUILD)/worst/$$corner.log; exit 1; }; \
	    echo "worst paths at $$corner: $(M6_BUILD)/worst/$$corner.log"; \
	done
