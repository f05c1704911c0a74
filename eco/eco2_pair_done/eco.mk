# ============================================================================
# eco.mk
# ECO 2: pair-done flag on the low-power base's spare cells, release 1.4
# ============================================================================
# Release 1.3 is built by lp_base/base.mk and stays as it is. This file
# patches a copy of its sources, synthesizes the copy into the ECO's
# reference netlist and changes the base's routed layout in metal only.

ECO2          = eco/eco2_pair_done
ECO2_BUILD    = $(BUILD)/eco2
ECO2_SOURCE   = $(ECO2_BUILD)/source
ECO2_SYNTH    = $(ECO2_BUILD)/synth
ECO2_CONFIG   = signoff/$(DESIGN)_eco2.toml
ECO2_PATCHES  = $(wildcard $(ECO2)/*.patch)
ECO2_ROUTE    = $(ECO2_BUILD)/route
ECO2_FINAL    = $(ECO2_BUILD)/final
ECO2_HANDOFF  = $(ECO2_BUILD)/handoff
ECO2_VIEWS    = $(ECO2_BUILD)/views
ECO2_NAME     = $(DESIGN)_1.4
ECO2_LAYERS   = M2-M5
ECO2_ALLOWED  = M1 V1 M2 V2 M3 V3 M4 V4 M5
ECO2_BASE_SHA = a504d64fc1dd65d98b9ff993dcb9119c6a2780a22776dcb4f6a7ce36f06ba36a
ECO2_CASES    = workload short reconfig collide cell_ids saturation saturation_flag resume pair_done

.PHONY: eco2-source eco2-synth eco2-patch eco2-layout eco2-picture eco2-windows eco2-handoff eco2-views eco2-checks eco2-masks \
        eco2-unit eco2-function eco2-ci eco2-signoff

# Sub-makes that run the base's rules for the GDS, the views and the checks
# on the ECO's final files. They keep the base's stage folder, which is
# current.
ECO2_MAKE = $(LP_MAKE) FINAL_DIR=$(ECO2_FINAL) HANDOFF_DIR=$(ECO2_HANDOFF) CHECK_DIR=$(ECO2_BUILD)/checks

# Sub-makes that run on the ECO's final files see only the base's rules.
ifneq ($(FINAL_DIR),$(ECO2_FINAL))

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# The base's copy with the ECO's patches. Paths into the base's copy are
# pointed at the ECO's own.
$(ECO2_BUILD)/source.key: FORCE $(LP_SOURCE)/design.json
	$(call write_key,sha256sum $(ECO2)/eco.mk $(ECO2_PATCHES) $(LP_BUILD)/source.key)

$(ECO2_SOURCE)/design.json: $(ECO2_BUILD)/source.key
	@rm -rf $(ECO2_SOURCE) && mkdir -p $(ECO2_SOURCE)
	@cp -r $(addprefix $(LP_SOURCE)/,$(ECO1_COPIED)) $(ECO2_SOURCE)/
	@for patch in $(ECO2_PATCHES); do \
	    patch -s -p1 -d $(ECO2_SOURCE) < $$patch || { echo "eco2: $$patch does not apply"; exit 1; }; \
	done
	@sed -i 's#$(LP_SOURCE)/#$(ECO2_SOURCE)/#g' $(ECO2_SOURCE)/rtl/files.f $(ECO2_SOURCE)/design.json \
	    $(ECO2_SOURCE)/tb/charoite_cic_tb.sv
	@if grep -r -l '$(LP_SOURCE)/' $(ECO2_SOURCE)/rtl/files.f $(ECO2_SOURCE)/design.json $(ECO2_SOURCE)/tb; then \
	    echo "eco2: paths into the base's copy remain"; exit 1; fi
	@python3 $(ECO2_SOURCE)/model/gen_cases.py --output $(ECO2_SOURCE)/tests/cases $(ECO2_CASES)
	@chmod +x $(ECO2_SOURCE)/tests/unit/*.sh
	@echo "eco2: sources patched in $(ECO2_SOURCE)"

eco2-source: $(ECO2_SOURCE)/design.json

# ----------------------------------------------------------------------------
# Reference netlist
# ----------------------------------------------------------------------------
# Release 1.0's synthesis script on the patched RTL, by the 1.0 rule
eco2-synth: eco2-source
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO2_SYNTH) RTL_LIST=$(ECO2_SOURCE)/rtl/files.f

# ----------------------------------------------------------------------------
# Netlist patch
# ----------------------------------------------------------------------------
# The base's final DEF must be the released one.
$(ECO2_BUILD)/base.key: FORCE
	@mkdir -p $(ECO2_BUILD)
	@$(MAKE) --no-print-directory lp-final > $(ECO2_BUILD)/base.log 2>&1 || { tail -20 $(ECO2_BUILD)/base.log; exit 1; }
	@sha=$$(sha256sum $(LP_FINAL)/$(DESIGN).def | cut -d' ' -f1); \
	if [ "$$sha" != "$(ECO2_BASE_SHA)" ]; then echo "eco2: the base's final DEF is $$sha, not release 1.3's"; exit 1; fi
	$(call write_key,sha256sum $(LP_FINAL)/$(DESIGN).def $(LP_FINAL)/$(DESIGN).v)

$(ECO2_BUILD)/patch.key: FORCE $(ECO2_BUILD)/base.key eco2-synth
	$(call write_key,sha256sum $(ECO2_BUILD)/base.key $(ECO2_SYNTH)/$(DESIGN).v $(ECO2)/patch.py $(ECO2)/netlist.py)

$(ECO2_BUILD)/patch/patch.tcl: $(ECO2_BUILD)/patch.key
	@mkdir -p $(dir $@)
	@python3 $(ECO2)/patch.py --base-netlist $(LP_FINAL)/$(DESIGN).v --base-def $(LP_FINAL)/$(DESIGN).def \
	    --reference $(ECO2_SYNTH)/$(DESIGN).v --tcl $@.new --report $(ECO2_BUILD)/patch/patch.rpt \
	    > $(ECO2_BUILD)/patch/patch.log 2>&1 || { tail -20 $(ECO2_BUILD)/patch/patch.log; rm -f $@.new; exit 1; }
	@sed -n '/eco_changed_nets/,/^}/p' $@.new | grep -v '[{}]' | tr -d ' ' > $(ECO2_BUILD)/patch/changed.txt
	@grep '^spare ' $(ECO2_BUILD)/patch/patch.rpt | cut -d' ' -f2 > $(ECO2_BUILD)/patch/spares.txt
	@mv $@.new $@
	@grep -E '^(spares|nets|registers)' $(ECO2_BUILD)/patch/patch.rpt

eco2-patch: $(ECO2_BUILD)/patch/patch.tcl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# Routing of the patched nets alone, then their wiring spliced into the
# base's DEF
$(ECO2_ROUTE)/routed.def: $(ECO2_BUILD)/patch/patch.tcl $(ECO2)/eco.tcl flow/settings.tcl
	@mkdir -p $(ECO2_ROUTE)
	@echo "layout stage eco2: $(ECO2)/eco.tcl"
	@ECO_BASE_DEF=$(LP_FINAL)/$(DESIGN).def ECO_PATCH=$< ECO_OUT=$(ECO2_ROUTE) ECO_LAYERS=$(ECO2_LAYERS) \
	    $(RUN_LAYOUT) $(ECO2)/eco.tcl > $(ECO2_ROUTE)/eco.log 2>&1 \
	    || { grep -v '^read ' $(ECO2_ROUTE)/eco.log | tail -30; rm -f $@; exit 1; }
	@if grep -E $(LOG_FAULTS) $(ECO2_ROUTE)/eco.log; then rm -f $@; exit 1; fi
	@grep -E '^eco:|Routed nets|Total wirelength' $(ECO2_ROUTE)/eco.log

$(ECO2_FINAL)/$(DESIGN).def: $(ECO2_ROUTE)/routed.def $(ECO2)/splice.py
	@mkdir -p $(ECO2_FINAL)
	@python3 $(ECO2)/splice.py --base $(LP_FINAL)/$(DESIGN).def --routed $< \
	    --changed $(ECO2_BUILD)/patch/changed.txt --branches $(ECO2_ROUTE)/branches.tsv \
	    --output $@.new --report $(ECO2_ROUTE)/splice.rpt
	@mv $@.new $@

# Final database, netlist and the timing of the new paths
$(ECO2_FINAL)/$(DESIGN).v: $(ECO2_FINAL)/$(DESIGN).def $(ECO2)/finish.tcl
	@ECO_FINAL_DEF=$< ECO_REPORTS=$(ECO2_FINAL)/reports ECO_SPARES="$$(cat $(ECO2_BUILD)/patch/spares.txt)" \
	    $(RUN_LAYOUT) $(ECO2)/finish.tcl > $(ECO2_FINAL)/finish.log 2>&1 \
	    || { grep -v '^read ' $(ECO2_FINAL)/finish.log | tail -30; rm -f $@; exit 1; }
	@if grep -E $(LOG_FAULTS) $(ECO2_FINAL)/finish.log; then rm -f $@; exit 1; fi
	@head -5 $(ECO2_FINAL)/reports/final_summary.rpt

eco2-layout: $(ECO2_FINAL)/$(DESIGN).v
	@$(ECO2_MAKE) $(ECO2_FINAL)/$(DESIGN).gds
	@sha256sum $(LP_FINAL)/$(DESIGN).def $(ECO2_FINAL)/$(DESIGN).def

# Picture of the used spares and the patched nets' wires for the run record
$(ECO2_BUILD)/region.png: $(ECO2_FINAL)/$(DESIGN).def $(ECO2)/picture.py
	@python3 $(ECO2)/picture.py --def $< --patch $(ECO2_BUILD)/patch/patch.rpt \
	    --changed $(ECO2_BUILD)/patch/changed.txt --lef $(filter-out %tech_1x_201209.lef,$(GDS_LEFS)) --png $@

eco2-picture: $(ECO2_BUILD)/region.png

# Rule-deck windows of drc runs that hold the used spares and patched nets;
# each run as NAME:FOLDER, the drc folder of a sign-off run
ECO2_DRC_RUNS ?= seed0:$(ECO2_BUILD)/signoff/full/drc

eco2-windows: $(ECO2_FINAL)/$(DESIGN).def
	@python3 $(ECO2)/windows.py --def $< --patch $(ECO2_BUILD)/patch/patch.rpt \
	    --changed $(ECO2_BUILD)/patch/changed.txt $(foreach run,$(ECO2_DRC_RUNS),--run $(subst :, ,$(run))) \
	    --report $(ECO2_BUILD)/windows.rpt

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The hand-off views, with the Liberty views under release 1.4's library
# names. The abstract must equal release 1.3's; its pins are put in 1.3's
# order first.
eco2-handoff: eco2-layout
	@$(ECO2_MAKE) handoff
	@mkdir -p $(ECO2_VIEWS)
	@python3 $(ECO2)/lef_order.py $(ECO2_HANDOFF)/$(DESIGN).lef $(VIEWS_DIR)/$(LP_NAME).lef $(ECO2_VIEWS)/$(ECO2_NAME).lef
	@for corner in $(CORNERS); do \
	    sed -e "s/^library ($(DESIGN)_$$corner)/library ($(DESIGN)_1_4_$$corner)/" \
	        -e "s/^ \* $(DESIGN)_$$corner.lib$$/ * $(ECO2_NAME)_$$corner.lib/" \
	        -e "s/Generated by make handoff/Generated by make eco2-handoff/" \
	        $(ECO2_HANDOFF)/$(DESIGN)_$$corner.lib > $(ECO2_VIEWS)/$(ECO2_NAME)_$$corner.lib; \
	    grep -q "^library ($(DESIGN)_1_4_$$corner)" $(ECO2_VIEWS)/$(ECO2_NAME)_$$corner.lib \
	        || { echo "eco2: no library line in the $$corner view"; exit 1; }; \
	done

eco2-views: eco2-handoff
	@cmp $(ECO2_VIEWS)/$(ECO2_NAME).lef $(VIEWS_DIR)/$(LP_NAME).lef || { echo "eco2: the LEF differs from 1.3"; exit 1; }
	@cp $(ECO2_VIEWS)/$(ECO2_NAME)_*.lib $(VIEWS_DIR)/
	@echo "eco2: views/$(ECO2_NAME)_*.lib renewed"

# ----------------------------------------------------------------------------
# Checks and sign-off
# ----------------------------------------------------------------------------
# Masks of release 1.3 and 1.4, layer by layer, and a copy with an M7 shape
# added that must be refused
ECO2_MASKS = python3 $(ECO2)/mask_diff.py $(LP_FINAL)/$(DESIGN).gds $(ECO2_FINAL)/$(DESIGN).gds --top $(DESIGN) \
    --allowed $(ECO2_ALLOWED) --layer-map $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
    $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --black-box 'fakeram.*'

eco2-masks: eco2-layout
	@mkdir -p $(ECO2_BUILD)/checks/masks
	@$(ECO2_MASKS) --report $(ECO2_BUILD)/checks/masks/mask_diff.rpt
	@$(ECO2_MASKS) --inject M7 --report $(ECO2_BUILD)/checks/masks/mask_refusal.rpt

# The floorplan check judges utilization, in which fill would count, so it
# reads a copy of the final DEF without fill.
eco2-checks: eco2-handoff eco2-source
	@status=0; \
	python3 $(ECO2)/splice.py --drop-fill $(ECO2_FINAL)/$(DESIGN).def $(ECO2_FINAL)/no_fill.def || status=1; \
	PLACE_DIR=$(LP_PLACE) DEF=$(ECO2_FINAL)/no_fill.def $(CHECK_FLOORPLAN) > $(ECO2_FINAL)/check_floorplan.log 2>&1 \
	    || status=1; \
	grep -E '^(check|FAIL|PASS)' $(ECO2_FINAL)/check_floorplan.log; \
	for target in check-clocks check-sites check-views check-views-broken; do \
	    $(ECO2_MAKE) $$target || status=1; \
	done; \
	$(ECO2_MAKE) xcheck RTL_LIST=$(ECO2_SOURCE)/rtl/files.f CHECK_NETLIST=$(ECO2_FINAL)/$(DESIGN).v || status=1; \
	$(ECO2_MAKE) scan-check CHECK_NETLIST=$(ECO2_FINAL)/$(DESIGN).v SCAN_CHAINS=$(LP_PLACE)/scan_chains.tsv \
	    || status=1; \
	cmp -s $(ECO2_VIEWS)/$(ECO2_NAME).lef $(VIEWS_DIR)/$(LP_NAME).lef && echo "eco2: LEF equal to release 1.3" \
	    || { echo "eco2: the LEF differs from release 1.3"; status=1; }; \
	$(MAKE) --no-print-directory eco2-masks || status=1; \
	$(MAKE) --no-print-directory eco2-trace || status=1; \
	$(MAKE) --no-print-directory eco2-trace-broken eco2-unit || status=1; \
	exit $$status

# Unit testbench of a set and a clear in one cycle, and the set path's
# assertions over every bench run, each with its broken copy
eco2-unit: eco2-source
	@$(ECO2)/unit/run_pair_done.sh
	@$(ECO2)/unit/run_pair_done.sh --broken
	@$(ECO2)/unit/run_set_path.sh
	@$(ECO2)/unit/run_set_path.sh --broken

# Lock, design and bench of the patched copy, and the unit testbench
eco2-function: eco2-source
	$(SIGNOFF) run $(ECO2_CONFIG) --only lock,design,bench -j $(THREADS) --out $(ECO2_BUILD)/signoff/bench
	@$(MAKE) --no-print-directory eco2-unit

eco2-ci: eco2-function

# The base rebuilt, the ECO applied, the own checks, then the whole sign-off
# run with its record
ECO2_SIGNOFF_OPTIONS ?= --record

eco2-signoff: eco2-checks
	@status=0; \
	sha256sum $(LP_FINAL)/$(DESIGN).def $(ECO2_FINAL)/$(DESIGN).def; \
	$(SIGNOFF) run $(ECO2_CONFIG) -j 4 $(ECO2_SIGNOFF_OPTIONS) --out $(ECO2_BUILD)/signoff/full \
	    > $(ECO2_BUILD)/signoff_full.log 2>&1 || status=1; \
	tail -45 $(ECO2_BUILD)/signoff_full.log; \
	echo "eco2-signoff: exit $$status"; exit $$status

# ----------------------------------------------------------------------------
# Port traces
# ----------------------------------------------------------------------------
# Every run of the base's testbench and of the ECO's, on release 1.3's RTL
# and on the ECO's, compared cycle for cycle at the ports. Only bit 5 of
# STATUS read data may differ. Copies of the ECO's RTL with bit 5 of another
# read's data inverted, during its response or after it, must be refused.
ECO2_TRACE = $(ECO2_BUILD)/trace

.PHONY: eco2-trace eco2-trace-broken

eco2-trace: eco2-source
	@python3 $(ECO2)/trace.py $(LP_SOURCE) $(ECO2_SOURCE) $(ECO2_TRACE)/compare

eco2-trace-broken: eco2-source
	@mkdir -p $(ECO2_TRACE)
	@for mode in read held; do \
	    python3 $(ECO2)/trace.py $(LP_SOURCE) $(ECO2_SOURCE) $(ECO2_TRACE)/broken_$$mode --break $$mode \
	        > $(ECO2_TRACE)/broken_$$mode.log 2>&1; status=$$?; \
	    grep -m 2 'FAIL: first difference' $(ECO2_TRACE)/broken_$$mode.log; \
	    if [ $$status -eq 1 ] && grep -q 'FAIL: first difference at cycle [0-9]*, s_axi_rdata' \
	        $(ECO2_TRACE)/broken_$$mode.log; then echo "eco2-trace: changed read data ($$mode) refused"; \
	    else echo "eco2-trace: changed read data ($$mode) not caught"; exit 1; fi; \
	done

endif
