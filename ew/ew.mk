# ============================================================================
# ew.mk
# The east-west derivative, release 1.7
# ============================================================================
# Release 1.6's design, its source as m256-source writes it and no patch,
# laid out anew in a 2:1 slot whose stream enters on the west edge and
# leaves on the east. The layout runs the 1.0 rules in sub-makes with the
# derivative's folders and settings, release 1.6's constraints and SRAM
# masters, and its own stage scripts for the macros and pins.

EW            = ew
EW_BUILD      = $(BUILD)/ew
EW_SOURCE     = $(EW_BUILD)/source
EW_SYNTH      = $(EW_BUILD)/synth
EW_PLACE      = $(EW_BUILD)/place
EW_FINAL      = $(EW_BUILD)/final
EW_HANDOFF    = $(EW_BUILD)/handoff
EW_VIEWS      = $(EW_BUILD)/views
EW_CONFIG     = signoff/$(DESIGN)_ew.toml
EW_NAME       = $(DESIGN)_1.7
EW_LIBRARY    = $(DESIGN)_1_7
EW_PLANS      = a b c
EW_ROUTED     = a c
EW_MODELS     = $(CURDIR)/$(EW_SOURCE)/tb/macros/fakeram7_256x256.v $(CURDIR)/tb/macros/fakeram7_64x256.v

EW_MAKE = $(MAKE) --no-print-directory RTL_LIST=$(EW_SOURCE)/rtl/files.f GRADE_SETTINGS=$(EW)/settings.tcl \
    SYNTH_DIR=$(EW_SYNTH) PLACE_DIR=$(EW_PLACE) FINAL_DIR=$(EW_FINAL) HANDOFF_DIR=$(EW_HANDOFF) \
    SIGNOFF_CONFIG=$(EW_CONFIG) SIGNOFF_DIR=$(EW_BUILD)/signoff/full CHECK_DIR=$(EW_BUILD)/checks \
    FUNC_SDC=$(M6_SDC)/func.sdc SHIFT_SDC=$(M6_SDC)/scan_shift.sdc SRAM_MACROS="$(M6_SRAMS)" \
    GDS_LEFS="$(M6_LEFS)" SRAM_MODELS="$(EW_MODELS)" \
    script_2_macros=../$(EW)/macros script_3_pins=../$(EW)/pins script_6_bitslice=../$(M6)/bitslice \
    CHECK_FLOORPLAN="$(VIEWER) -no_init -exit $(EW)/check_floorplan.tcl" \
    STAGE_KEY_INPUTS="$(M6)/derive.tcl $(M6)/settings.tcl $(M6)/bitslice.tcl $(CP)/settings.tcl $(LP)/settings.tcl \
        flow/macros.tcl flow/pins.tcl flow/bitslice.tcl"

.PHONY: ew-source ew-synth ew-netlist ew-place ew-final ew-trials ew-routed

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Release 1.6's copy as it stands, with its paths pointed at the
# derivative's own. A later release that runs these rules in a folder of its
# own writes its own copy there.
ifeq ($(EW_BUILD),$(BUILD)/ew)
$(EW_BUILD)/source.key: FORCE $(M6_SOURCE)/design.json
	$(call write_key,sha256sum $(EW)/ew.mk $(M6_BUILD)/source.key)

$(EW_SOURCE)/design.json: $(EW_BUILD)/source.key
	@rm -rf $(EW_SOURCE) && mkdir -p $(EW_SOURCE)
	@cp -r $(addprefix $(M6_SOURCE)/,$(ECO1_COPIED)) $(EW_SOURCE)/
	@sed -i 's#$(M6_SOURCE)/#$(EW_SOURCE)/#g' $(EW_SOURCE)/rtl/files.f $(EW_SOURCE)/design.json \
	    $(EW_SOURCE)/tb/charoite_cic_tb.sv
	@if grep -r -l '$(M6_SOURCE)/' $(EW_SOURCE)/rtl/files.f $(EW_SOURCE)/design.json $(EW_SOURCE)/tb; then \
	    echo "ew: paths into release 1.6's copy remain"; exit 1; fi
	@echo "ew: sources in $(EW_SOURCE)"
endif

ew-source: $(EW_SOURCE)/design.json

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
ew-synth: ew-source m256-constraints
	@$(EW_MAKE) synth

# The derivative's netlist must equal release 1.6's, and a netlist with one
# cell changed must be refused.
EW_COMPARE = $(EW)/compare_netlist.sh $(M6_SYNTH)/$(DESIGN).v $(EW_SYNTH)/$(DESIGN).v

ew-netlist: ew-synth m256-synth
	@$(EW_COMPARE)
	@$(EW_COMPARE) --break > $(EW_BUILD)/netlist_broken.log 2>&1; status=$$?; \
	grep -m 1 '^FAIL' $(EW_BUILD)/netlist_broken.log; \
	if [ $$status -eq 1 ]; then echo "ew-netlist: changed netlist refused"; \
	else echo "ew-netlist: changed netlist not caught"; exit 1; fi

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
ew-place: ew-synth
	@$(EW_MAKE) place

ew-final: ew-place
	@$(EW_MAKE) final
	@sha256sum $(EW_FINAL)/$(DESIGN).def

# Floorplan trials: each candidate through the tree and global routing in a
# folder of its own, side by side, judged before any detailed routing
EW_TRIAL = $(EW_MAKE) PLACE_DIR=$(EW_BUILD)/trial_$(1) $(EW_BUILD)/trial_$(1)/12_global_route.odb \
    $(EW_BUILD)/trial_$(1)/reports/congestion.rpt check-floorplan

ew-trial-%: ew-synth
	@EW_PLAN=$* $(call EW_TRIAL,$*)

ew-trials: ew-synth
	@mkdir -p $(EW_BUILD)
	@pids=; for plan in $(EW_PLANS); do \
	    EW_PLAN=$$plan $(call EW_TRIAL,$$plan) > $(EW_BUILD)/trial_$$plan.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for plan in $(EW_PLANS); do echo "trial $$plan:"; grep -E '^(check|FAIL|PASS)|Error' $(EW_BUILD)/trial_$$plan.log; done; \
	exit $$status

# Port path slacks of a trial by edge, on its global routes
ew-port-paths-%:
	@EW_PLAN=$* PLACE_DIR=$(EW_BUILD)/trial_$* GRADE_SETTINGS=$(EW)/settings.tcl FUNC_SDC=$(M6_SDC)/func.sdc \
	    SHIFT_SDC=$(M6_SDC)/scan_shift.sdc $(RUN_LAYOUT) $(EW)/port_paths.tcl > $(EW_BUILD)/trial_$*/port_paths.log 2>&1 \
	    || { grep -v '^read ' $(EW_BUILD)/trial_$*/port_paths.log | tail -20; exit 1; }
	@cat $(EW_BUILD)/trial_$*/reports/port_paths.rpt

# The two best candidates routed in full from their trial folders: detailed
# routing, the ECO stage, fill and GDS
EW_ATTEMPT = $(EW_MAKE) PLACE_DIR=$(EW_BUILD)/trial_$(1) FINAL_DIR=$(EW_BUILD)/routed_$(1) final

ew-routed-%: ew-synth
	@EW_PLAN=$* $(call EW_ATTEMPT,$*)

ew-routed: ew-synth
	@pids=; for plan in $(EW_ROUTED); do \
	    EW_PLAN=$$plan $(call EW_ATTEMPT,$$plan) > $(EW_BUILD)/routed_$$plan.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for plan in $(EW_ROUTED); do echo "routed $$plan:"; tail -3 $(EW_BUILD)/routed_$$plan.log; done; \
	exit $$status

# ----------------------------------------------------------------------------
# Pictures and tables
# ----------------------------------------------------------------------------
# Final layout by unit with the spare cells marked, and the threshold mix
$(EW_BUILD)/units.png: $(EW_FINAL)/$(DESIGN).def $(M6)/unit_map.tcl
	@DEF=$< SITES=$(EW_PLACE)/bitslice_sites.tsv PICTURE=$@ MIX=$(EW_BUILD)/vt_mix.rpt SPARES='spare_*' \
	    GRADE_SETTINGS=$(EW)/settings.tcl $(VIEWER) -no_init -exit $(M6)/unit_map.tcl > $(EW_BUILD)/units.log 2>&1 \
	    || { tail -20 $(EW_BUILD)/units.log; exit 1; }
	@cat $(EW_BUILD)/vt_mix.rpt

# Gcells over the router's adjusted capacity at global routing, over the SRAMs
$(EW_BUILD)/congestion.png: $(EW_PLACE)/12_global_route.odb $(CP)/congestion_map.py
	@python3 $(CP)/congestion_map.py --def $(EW_PLACE)/12_global_route.def \
	    --report $(EW_PLACE)/reports/global_route_congestion.rpt --lef $(filter %fakeram7_256x256.lef %fakeram7_64x256.lef,$(M6_LEFS)) \
	    --png $@

ew-picture: ew-final
	@$(MAKE) --no-print-directory $(EW_BUILD)/units.png $(EW_BUILD)/congestion.png
	@$(EW_MAKE) $(EW_FINAL)/routed.png

# Area budget of release 1.6 and of the derivative, each by its own zones
ew-area: ew-final m256-final
	@mkdir -p $(EW_BUILD)/area
	@zones=$$(FLOW_HOME=$(FLOW_HOME) tclsh $(M6)/zones.tcl) && \
	python3 $(M6)/area_table.py $(M6_FINAL)/$(DESIGN).def --lef $(M6_AREA_LEFS) --zones $$zones \
	    > $(EW_BUILD)/area/release_1.6.rpt
	@zones=$$(FLOW_HOME=$(FLOW_HOME) tclsh $(EW)/zones.tcl) && \
	python3 $(M6)/area_table.py $(EW_FINAL)/$(DESIGN).def --lef $(M6_AREA_LEFS) --zones $$zones \
	    > $(EW_BUILD)/area/release_1.7.rpt
	@echo "ew-area: $(EW_BUILD)/area/release_1.6.rpt, release_1.7.rpt"

# Worst paths of the final layout on a sign-off run's parasitics: the
# project's report with the enable of every clock gate, and the slot's
# long-distance classes, each corner in a session of its own
EW_SPEF_DIR ?= $(EW_BUILD)/signoff/full/parasitics

ew-paths:
	@mkdir -p $(EW_BUILD)/worst
	@for corner in SS FF; do \
	    DEF=$(EW_FINAL)/$(DESIGN).def SPEF=$(EW_SPEF_DIR)/$$corner.spef CORNER=$$corner GRADE_SETTINGS=$(EW)/settings.tcl \
	    ENDPOINTS=$(LP)/gate_enable_ends.txt $(VIEWER) -no_init -exit scripts/worst_paths.tcl \
	        > $(EW_BUILD)/worst/$$corner.log 2>&1 || { grep -E '^(FAIL|Error)' $(EW_BUILD)/worst/$$corner.log; exit 1; }; \
	    DEF=$(EW_FINAL)/$(DESIGN).def SPEF=$(EW_SPEF_DIR)/$$corner.spef CORNER=$$corner GRADE_SETTINGS=$(EW)/settings.tcl \
	    $(VIEWER) -no_init -exit $(EW)/path_classes.tcl > $(EW_BUILD)/worst/classes_$$corner.log 2>&1 \
	        || { grep -E '^(FAIL|Error)' $(EW_BUILD)/worst/classes_$$corner.log; exit 1; }; \
	    echo "worst paths at $$corner: $(EW_BUILD)/worst/$$corner.log, classes_$$corner.log"; \
	done

# Workload power by group, unit and SRAM of the derivative from its whole
# sign-off run, with the units of its final layout; release 1.6's table is
# runs/m256_power_1.6.rpt.
EW_POWER_RUN ?= $(EW_BUILD)/signoff/full

ew-power: ew-final
	@test -f $(EW_POWER_RUN)/report.json || { echo "ew-power: no sign-off run in $(EW_POWER_RUN)"; exit 1; }
	@mkdir -p $(EW_BUILD)/power
	@DEF=$(EW_FINAL)/$(DESIGN).def PICTURE=$(EW_BUILD)/power/units.png LABELS=$(EW_BUILD)/power/labels.tsv SPARES='spare_*' \
	    GRADE_SETTINGS=$(EW)/settings.tcl $(VIEWER) -no_init -exit $(M6)/unit_map.tcl > $(EW_BUILD)/power/labels.log 2>&1 \
	    || { tail -20 $(EW_BUILD)/power/labels.log; exit 1; }
	@python3 $(LP)/power_split.py --run $(EW_POWER_RUN) --labels $(EW_BUILD)/power/labels.tsv \
	    --added fakeram7_256x256=3.0 fakeram7_64x256=1.0 --output runs/ew_power_1.7.rpt > /dev/null
	@echo "ew-power: runs/ew_power_1.7.rpt"

# Scan chains of release 1.6 and of the derivative: flip-flops and the
# Manhattan wire from scan_in through the chain to scan_out
ew-scan: ew-final m256-final
	@python3 $(EW)/chain_length.py $(M6_FINAL)/$(DESIGN).def $(M6_PLACE)/scan_chains.tsv > $(EW_BUILD)/scan_1.6.rpt
	@python3 $(EW)/chain_length.py $(EW_FINAL)/$(DESIGN).def $(EW_PLACE)/scan_chains.tsv > $(EW_BUILD)/scan_1.7.rpt
	@echo "ew-scan: $(EW_BUILD)/scan_1.6.rpt, scan_1.7.rpt"; for file in $(EW_BUILD)/scan_1.6.rpt $(EW_BUILD)/scan_1.7.rpt; do tail -n 1 $$file; done

# Two more draws of the rule deck on the final layout, and the windows of
# each draw that reach a 256x256 pin face, the whole run's draw first
EW_DRC_SEEDS = 2 3

ew-drc-draws: ew-final
	@for seed in $(EW_DRC_SEEDS); do \
	    $(SIGNOFF) run $(EW_CONFIG) --only drc --seed $$seed -j 4 --out $(EW_BUILD)/signoff/drc_seed$$seed \
	        > $(EW_BUILD)/drc_seed$$seed.log 2>&1 || { tail -5 $(EW_BUILD)/drc_seed$$seed.log; exit 1; }; \
	    grep -E '^(PASS|FAIL) +drc' $(EW_BUILD)/drc_seed$$seed.log; \
	done

EW_DRC_RUN ?= $(EW_BUILD)/signoff/full

ew-drc-windows:
	@$${PYTHON_EXE:-python3} $(EW)/drc_windows.py $(EW_FINAL)/$(DESIGN).def $(EW_DRC_RUN)/drc \
	    $(foreach seed,$(EW_DRC_SEEDS),$(EW_BUILD)/signoff/drc_seed$(seed)/drc)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The hand-off views under release 1.7's names. The abstract lists its pins
# in release 1.6's order, and each Liberty view gets a library name of its
# own.
ew-handoff: ew-final
	@$(EW_MAKE) handoff
	@mkdir -p $(EW_VIEWS)
	@python3 $(ECO2)/lef_order.py $(EW_HANDOFF)/$(DESIGN).lef $(VIEWS_DIR)/$(M6_NAME).lef $(EW_VIEWS)/$(EW_NAME).lef
	@for corner in $(CORNERS); do \
	    sed -e "s/^library ($(DESIGN)_$$corner)/library ($(EW_LIBRARY)_$$corner)/" \
	        -e "s/^ \* $(DESIGN)_$$corner.lib$$/ * $(EW_NAME)_$$corner.lib/" \
	        -e "s/Generated by make handoff/Generated by make ew-handoff/" \
	        $(EW_HANDOFF)/$(DESIGN)_$$corner.lib > $(EW_VIEWS)/$(EW_NAME)_$$corner.lib; \
	    grep -q "^library ($(EW_LIBRARY)_$$corner)" $(EW_VIEWS)/$(EW_NAME)_$$corner.lib \
	        || { echo "ew: no library line in the $$corner view"; exit 1; }; \
	done

ew-views: ew-handoff
	@cp $(EW_VIEWS)/$(EW_NAME).lef $(EW_VIEWS)/$(EW_NAME)_*.lib $(VIEWS_DIR)/
	@echo "ew: views/$(EW_NAME)* renewed"

# Pin table of the hand-off by edge, for the integration notes
ew-pin-table: ew-final
	@python3 scripts/pin_table.py $(EW_FINAL)/$(DESIGN).def > $(EW_BUILD)/pin_table.rst
	@echo "ew-pin-table: $(EW_BUILD)/pin_table.rst"

# ----------------------------------------------------------------------------
# Checks and sign-off
# ----------------------------------------------------------------------------
# Outline, aspect and the pin plan of the final layout, or in CI the placed
# one, with the released layout's ports, each with a bad copy refused: a pin
# moved to the north edge, two bits swapped and a wider die
EW_RELEASED_DEF    ?= $(M6_FINAL)/$(DESIGN).def
EW_RELEASED_TARGET ?= m256-final
EW_OUTLINE_DEF     ?= $(EW_FINAL)/$(DESIGN).def
EW_OUTLINE_TARGET  ?= ew-final
EW_OUTLINE = python3 $(EW)/check_outline.py --def $(EW_OUTLINE_DEF) --released $(EW_RELEASED_DEF)

ew-outline: $(EW_OUTLINE_TARGET) $(EW_RELEASED_TARGET)
	@$(EW_OUTLINE)
	@for damage in move order wide; do \
	    $(EW_OUTLINE) --break $$damage > $(EW_BUILD)/outline_$$damage.log 2>&1; status=$$?; \
	    grep FAIL $(EW_BUILD)/outline_$$damage.log | head -1; \
	    if [ $$status -eq 1 ] && grep -q '^check \(pin_edges\|pin_order\|aspect\) *FAIL' $(EW_BUILD)/outline_$$damage.log; then \
	        echo "ew-outline: bad copy ($$damage) refused"; \
	    else echo "ew-outline: bad copy ($$damage) not caught"; exit 1; fi; \
	done

# Spare groups on their grid, with a dropped cell and a moved group refused
ew-spares: ew-final
	@python3 $(CP)/check_spares.py $(EW_FINAL)/$(DESIGN).def
	@grep -h '^spare cells:' $(EW_PLACE)/9_placed.log
	@for damage in drop move; do \
	    python3 $(CP)/check_spares.py $(EW_FINAL)/$(DESIGN).def --break $$damage > $(EW_BUILD)/spares_$$damage.log 2>&1; \
	    status=$$?; grep -m 1 '^FAIL' $(EW_BUILD)/spares_$$damage.log; \
	    if [ $$status -eq 1 ]; then echo "ew-spares: bad copy ($$damage) refused"; \
	    else echo "ew-spares: bad copy ($$damage) not caught"; exit 1; fi; \
	done

# The floorplan check reads the routed database before fill, whose
# utilization and threshold mix it can judge, since fill counts as cells,
# or in CI the placed one. Its bad copy has one input pin moved to the
# north edge.
EW_CHECK_FLOORPLAN = PLACE_DIR=$(EW_PLACE) GRADE_SETTINGS=$(EW)/settings.tcl DEF=$(1) \
    $(VIEWER) -no_init -exit $(EW)/check_floorplan.tcl
EW_FLOORPLAN_DEF    ?= $(EW_PLACE)/14_eco.def
EW_FLOORPLAN_TARGET ?= ew-final

ew-floorplan: $(EW_FLOORPLAN_TARGET)
	@mkdir -p $(EW_BUILD)/checks
	@$(call EW_CHECK_FLOORPLAN,$(EW_FLOORPLAN_DEF)) > $(EW_BUILD)/checks/floorplan.log 2>&1; status=$$?; \
	grep -E '^(check|FAIL|PASS)' $(EW_BUILD)/checks/floorplan.log; exit $$status
	@python3 $(EW)/move_pin.py $(EW_FLOORPLAN_DEF) in_data[0] north > $(EW_BUILD)/checks/moved_pin.def
	@$(call EW_CHECK_FLOORPLAN,$(EW_BUILD)/checks/moved_pin.def) > $(EW_BUILD)/checks/moved_pin.log 2>&1; status=$$?; \
	grep -E '^check pins' $(EW_BUILD)/checks/moved_pin.log; \
	if [ $$status -ne 0 ] && grep -q -E '^check pins +FAIL' $(EW_BUILD)/checks/moved_pin.log; then \
	    echo "ew-floorplan: pin moved to the north edge refused"; \
	else echo "ew-floorplan: pin moved to the north edge not caught"; exit 1; fi

# The clock check against a least SRAM lead of 40 ps, above the layout's,
# and the site check against a site list with one register moved 2 um,
# must each refuse the final layout.
EW_CHECK_ENV = DEF=$(EW_FINAL)/$(DESIGN).def PLACE_DIR=$(EW_PLACE) FUNC_SDC=$(M6_SDC)/func.sdc \
    SHIFT_SDC=$(M6_SDC)/scan_shift.sdc

ew-clocks-sites-broken: ew-final
	@mkdir -p $(EW_BUILD)/checks
	@printf 'source $(EW)/settings.tcl\nset check_clock_sram_lead_ff 40.0\n' > $(EW_BUILD)/checks/lead_40.tcl
	@$(EW_CHECK_ENV) GRADE_SETTINGS=$(EW_BUILD)/checks/lead_40.tcl $(CHECK_CLOCKS) > $(EW_BUILD)/checks/clocks_broken.log 2>&1; \
	status=$$?; grep -E '^check sram_lead' $(EW_BUILD)/checks/clocks_broken.log; \
	if [ $$status -ne 0 ] && grep -q -E '^check sram_lead +FAIL' $(EW_BUILD)/checks/clocks_broken.log; then \
	    echo "ew-clocks-broken: lead below 40 ps refused"; else echo "ew-clocks-broken: not caught"; exit 1; fi
	@awk -F'\t' 'BEGIN { OFS = "\t" } NR == 2 { $$2 = sprintf("%.3f", $$2 + 2.0) } { print }' \
	    $(EW_PLACE)/bitslice_sites.tsv > $(EW_BUILD)/checks/sites_moved.tsv
	@$(EW_CHECK_ENV) SITES=$(EW_BUILD)/checks/sites_moved.tsv GRADE_SETTINGS=$(EW)/settings.tcl $(CHECK_SITES) \
	    > $(EW_BUILD)/checks/sites_broken.log 2>&1; status=$$?; grep -E '^check' $(EW_BUILD)/checks/sites_broken.log; \
	if [ $$status -ne 0 ] && grep -q -E '^check bitslice_sites +FAIL' $(EW_BUILD)/checks/sites_broken.log; then \
	    echo "ew-sites-broken: register 2 um off its site refused"; else echo "ew-sites-broken: not caught"; exit 1; fi

EW_NETLIST_CHECK   ?= ew-netlist
EW_FUNCTION_CHECKS ?= ew-trace ew-trace-broken ew-unit ew-tests

ew-checks: ew-handoff ew-source $(EW_NETLIST_CHECK)
	@status=0; \
	$(MAKE) --no-print-directory ew-floorplan ew-outline ew-spares ew-clocks-sites-broken || status=1; \
	for target in check-clocks check-sites check-views check-views-broken; do \
	    $(EW_MAKE) $$target || status=1; \
	done; \
	$(EW_MAKE) xcheck CHECK_NETLIST=$(EW_FINAL)/$(DESIGN).v || status=1; \
	$(EW_MAKE) scan-check CHECK_NETLIST=$(EW_FINAL)/$(DESIGN).v SCAN_CHAINS=$(EW_PLACE)/scan_chains.tsv \
	    || status=1; \
	$(MAKE) --no-print-directory $(EW_FUNCTION_CHECKS) || status=1; \
	exit $$status

# The released final DEF (release 1.6's) is the start of the frozen check,
# so it is built too. Then the derivative, its views and own checks, and the whole
# sign-off run with its record.
EW_SIGNOFF_OPTIONS ?= --record

ew-signoff: $(EW_RELEASED_TARGET) ew-checks
	@status=0; \
	sha256sum $(EW_RELEASED_DEF) $(EW_FINAL)/$(DESIGN).def; \
	$(SIGNOFF) run $(EW_CONFIG) -j 4 $(EW_SIGNOFF_OPTIONS) --out $(EW_BUILD)/signoff/full \
	    > $(EW_BUILD)/signoff_full.log 2>&1 || status=1; \
	tail -45 $(EW_BUILD)/signoff_full.log; \
	echo "ew-signoff: exit $$status"; exit $$status

include $(EW)/tests.mk
include $(EW)/directed.mk
