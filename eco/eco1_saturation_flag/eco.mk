# ============================================================================
# eco.mk
# ECO 1: saturation flag, release 1.1
# ============================================================================
# Release 1.0 is built by the main Makefile and stays as it is. This file
# patches a copy of its sources, synthesizes the copy and changes the routed
# 1.0 database into the 1.1 layout.

ECO1          = eco/eco1_saturation_flag
ECO1_BUILD    = $(BUILD)/eco1
ECO1_SOURCE   = $(ECO1_BUILD)/source
ECO1_SYNTH    = $(ECO1_BUILD)/synth
ECO1_PLACE    = $(ECO1_BUILD)/place
ECO1_FINAL    = $(ECO1_BUILD)/final
ECO1_HANDOFF  = $(ECO1_BUILD)/handoff
ECO1_CONFIG   = signoff/$(DESIGN)_eco1.toml
ECO1_PATCHES  = $(wildcard $(ECO1)/*.patch)
ECO1_COPIED   = rtl tb model tests design.json
ECO1_BASE     = $(PLACE_DIR)/15_finish.odb
ECO1_CASES    = workload collide saturation saturation_flag

# Sub-makes that run the 1.0 rules for the GDS, the views and the checks on
# the ECO's final files. They keep the 1.0 stage folder, which is current.
ECO1_MAKE = $(MAKE) --no-print-directory FINAL_DIR=$(ECO1_FINAL) HANDOFF_DIR=$(ECO1_HANDOFF)

.PHONY: eco1-source eco1-synth eco1-layout eco1-picture eco1-handoff eco1-views eco1-checks eco1-function eco1-signoff

# Sub-makes that run on the ECO's final files see only the 1.0 rules.
ifneq ($(FINAL_DIR),$(ECO1_FINAL))

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# Paths in the copy's file list, design description and testbench point into
# the copy, so that it builds and runs beside the 1.0 sources.
$(ECO1_BUILD)/source.key: FORCE
	$(call write_key,sha256sum $(ECO1)/eco.mk $(ECO1_PATCHES) $(ECO1)/copy_paths.py; \
	    find $(ECO1_COPIED) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort | xargs sha256sum)

$(ECO1_SOURCE)/design.json: $(ECO1_BUILD)/source.key
	@rm -rf $(ECO1_SOURCE) && mkdir -p $(ECO1_SOURCE)
	@cp -r $(ECO1_COPIED) $(ECO1_SOURCE)/
	@for patch in $(ECO1_PATCHES); do \
	    patch -s -p1 -d $(ECO1_SOURCE) < $$patch || { echo "eco1: $$patch does not apply"; exit 1; }; \
	done
	@chmod +x $(ECO1_SOURCE)/tests/unit/run_status.sh
	@python3 $(ECO1_SOURCE)/model/gen_cases.py --output $(ECO1_SOURCE)/tests/cases $(ECO1_CASES)
	@python3 $(ECO1)/copy_paths.py $(ECO1_SOURCE)
	@echo "eco1: sources patched in $(ECO1_SOURCE)"

eco1-source: $(ECO1_SOURCE)/design.json

# ----------------------------------------------------------------------------
# Reference netlist
# ----------------------------------------------------------------------------
# The 1.0 synthesis script on the patched RTL, by the 1.0 rule
eco1-synth: $(ECO1_SOURCE)/design.json
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO1_SYNTH) RTL_LIST=$(ECO1_SOURCE)/rtl/files.f

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
ECO1_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
              asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef \
              fakeram7_64x256.lef)

# Written again on every call; the stage after it reruns only when its
# content changes.
$(ECO1_BUILD)/cone/cone.tcl: eco1-synth $(FINAL_DEF) $(ECO1)/cone.py
	@mkdir -p $(dir $@)
	@python3 $(ECO1)/cone.py --reference $(ECO1_SYNTH)/$(DESIGN).v --released $(FINAL_DIR)/$(DESIGN).v \
	    --lef $(ECO1_LEFS) --prefix eco1_ --tcl $@ --report $(ECO1_BUILD)/cone/cone.rpt

$(ECO1_PLACE)/13_detail_route.key: FORCE $(ECO1_BUILD)/cone/cone.tcl $(FINAL_DEF)
	$(call write_key,sha256sum flow/common.tcl flow/settings.tcl $(ECO1)/eco.tcl $(FLOW_HOOKS) $(FUNC_SDC) \
	    $(SHIFT_SDC) $(ECO1_BUILD)/cone/cone.tcl $(PLACE_DIR)/15_finish.key $(PLACE_DIR)/scan_chains.tsv; \
	    $(PNR_VERSION))

# The ECO's own stage stands in the ECO's folder in place of detailed routing.
$(ECO1_PLACE)/13_detail_route.odb: $(ECO1_PLACE)/13_detail_route.key
	@echo "layout stage eco1: $(ECO1)/eco.tcl"
	@PLACE_DIR=$(ECO1_PLACE) ECO_BASE_DB=$(ECO1_BASE) ECO_BASE_CHAINS=$(PLACE_DIR)/scan_chains.tsv \
	    ECO_CONE=$(ECO1_BUILD)/cone/cone.tcl $(RUN_LAYOUT) $(ECO1)/eco.tcl > $(ECO1_PLACE)/eco1.log 2>&1 \
	    || { rm -f $@; grep -v '^read ' $(ECO1_PLACE)/eco1.log | tail -30; exit 1; }
	@if grep -E $(LOG_FAULTS) $(ECO1_PLACE)/eco1.log; then rm -f $@; exit 1; fi
	@cp $(PLACE_DIR)/bitslice_sites.tsv $(ECO1_PLACE)/
	@grep -E '^(cells|fill|nets)' $(ECO1_PLACE)/reports/eco_cone_changes.rpt

# The 1.0 flow's ECO and finish scripts on the changed database: $(1) stage,
# $(2) script, $(3) stage before
define eco1_stage
$(ECO1_PLACE)/$(1).key: FORCE $(ECO1_PLACE)/$(3).key
	$$(call write_key,sha256sum flow/common.tcl flow/settings.tcl flow/$(2).tcl $$(FLOW_HOOKS) $$(FUNC_SDC) \
	    $$(SHIFT_SDC) $(ECO1_PLACE)/$(3).key; $$(PNR_VERSION))

$(ECO1_PLACE)/$(1).odb: $(ECO1_PLACE)/$(1).key $(ECO1_PLACE)/$(3).odb
	@echo "layout stage $(1): flow/$(2).tcl"
	@PLACE_DIR=$(ECO1_PLACE) FINAL_DIR=$(ECO1_FINAL) $$(RUN_LAYOUT) flow/$(2).tcl > $(ECO1_PLACE)/$(1).log 2>&1 \
	    || { rm -f $$@; grep -v '^read ' $(ECO1_PLACE)/$(1).log | tail -30; exit 1; }
	@if grep -E $$(LOG_FAULTS) $(ECO1_PLACE)/$(1).log; then rm -f $$@; exit 1; fi
endef
$(eval $(call eco1_stage,14_eco,eco,13_detail_route))
$(eval $(call eco1_stage,15_finish,finish,14_eco))

$(ECO1_FINAL)/$(DESIGN).def: $(ECO1_PLACE)/15_finish.odb
	@test -f $@

eco1-layout: $(FINAL_GDS) $(ECO1_FINAL)/$(DESIGN).def
	@$(ECO1_MAKE) $(ECO1_FINAL)/$(DESIGN).gds
	@sha256sum $(FINAL_DEF) $(ECO1_FINAL)/$(DESIGN).def

# Picture of the changed region for the run record
$(ECO1_BUILD)/region.png: $(ECO1_FINAL)/$(DESIGN).def $(ECO1)/picture.py
	@python3 $(ECO1)/picture.py --def $< --changes $(ECO1_PLACE)/reports/eco_cone_changes.rpt --lef $(ECO1_LEFS) \
	    --flops 'u_canceller.clipped$$_SDFF_PP0_' 'u_regs.cancel_saturated$$_SDFFE_PP0P_' --scale 5 --png $@

eco1-picture: $(ECO1_BUILD)/region.png

# The hand-off views, and the Liberty views again under their release name
eco1-handoff: eco1-layout
	@$(ECO1_MAKE) handoff
	@mkdir -p $(ECO1_BUILD)/views
	@for corner in $(CORNERS); do \
	    cp $(ECO1_HANDOFF)/$(DESIGN)_$$corner.lib $(ECO1_BUILD)/views/$(DESIGN)_1.1_$$corner.lib; \
	done

# Released copies of the 1.1 Liberty views; the LEF must equal 1.0's.
eco1-views: eco1-handoff
	@cmp $(ECO1_HANDOFF)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).lef || { echo "eco1: the LEF differs from 1.0"; exit 1; }
	@cp $(ECO1_BUILD)/views/$(DESIGN)_1.1_*.lib $(VIEWS_DIR)/
	@echo "eco1: views/$(DESIGN)_1.1_*.lib renewed"

# ----------------------------------------------------------------------------
# Checks and sign-off
# ----------------------------------------------------------------------------
# The ECO has no placed stage of its own, so the floorplan check reads its
# routed database before fill, whose utilization it can judge.
eco1-checks: eco1-handoff
	@status=0; \
	PLACE_DIR=$(PLACE_DIR) DEF=$(ECO1_PLACE)/14_eco.def $(CHECK_FLOORPLAN) > $(ECO1_FINAL)/check_floorplan.log 2>&1 \
	    || status=1; \
	grep -E '^(check|FAIL|PASS)' $(ECO1_FINAL)/check_floorplan.log; \
	for target in check-clocks check-sites check-views check-views-broken; do \
	    $(ECO1_MAKE) $$target || status=1; \
	done; \
	$(ECO1_MAKE) xcheck RTL_LIST=$(ECO1_SOURCE)/rtl/files.f CHECK_NETLIST=$(ECO1_FINAL)/$(DESIGN).v \
	    CHECK_DIR=$(ECO1_BUILD)/checks || status=1; \
	$(ECO1_MAKE) scan-check CHECK_NETLIST=$(ECO1_FINAL)/$(DESIGN).v SCAN_CHAINS=$(ECO1_PLACE)/scan_chains.tsv \
	    CHECK_DIR=$(ECO1_BUILD)/checks || status=1; \
	cmp -s $(ECO1_HANDOFF)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).lef && echo "eco1: LEF equal to release 1.0" \
	    || { echo "eco1: the LEF differs from release 1.0"; status=1; }; \
	exit $$status

# Lock, design and bench of the patched copy, and the unit testbench of a clip and a clear in one cycle
eco1-function: $(ECO1_SOURCE)/design.json
	$(SIGNOFF) run $(ECO1_CONFIG) --only lock,design,bench -j $(THREADS) --out $(ECO1_BUILD)/signoff/bench
	@$(ECO1_SOURCE)/tests/unit/run_status.sh

# 1.0 rebuilt, the ECO applied, the own checks, then the whole sign-off run
eco1-signoff: eco1-checks
	@status=0; \
	sha256sum $(FINAL_DEF); \
	$(SIGNOFF) run $(ECO1_CONFIG) -j 4 --out $(ECO1_BUILD)/signoff/full > $(ECO1_BUILD)/signoff_full.log 2>&1 || status=1; \
	tail -40 $(ECO1_BUILD)/signoff_full.log; \
	echo "eco1-signoff: exit $$status"; exit $$status

endif
