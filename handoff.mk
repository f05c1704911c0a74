# ============================================================================
# handoff.mk
# Hand-off views of the routed macro and their check
# ============================================================================

HANDOFF_DIR ?= $(BUILD)/handoff
VIEW_SDC    ?= constraints/integration.sdc
VIEWS_DIR    = views
CORNERS      = ss ff

HANDOFF_LEF  = $(HANDOFF_DIR)/$(DESIGN).lef
HANDOFF_LIBS = $(foreach corner,$(CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)
HANDOFF_SPEF = $(foreach corner,$(CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef)
HANDOFF_GDS  = $(HANDOFF_DIR)/$(DESIGN).gds
HANDOFF_NETS = $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_power.v

.PHONY: handoff views check-views check-views-broken

handoff: $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_GDS)

# Released views, renewed when the layout changes
views: handoff
	@mkdir -p $(VIEWS_DIR)
	@cp $(HANDOFF_LEF) $(HANDOFF_LIBS) $(VIEWS_DIR)/
	@echo "views: $(notdir $(HANDOFF_LEF) $(HANDOFF_LIBS)) copied to $(VIEWS_DIR)/"

# ----------------------------------------------------------------------------
# Views, one layout session a corner
# ----------------------------------------------------------------------------
# The SS session also writes the abstract and the netlists.
$(HANDOFF_DIR)/%.done: $(FINAL_DEF) flow/handoff.tcl flow/settings.tcl $(GRADE_SETTINGS) $(VIEW_SDC) scripts/finish_views.py
	@mkdir -p $(HANDOFF_DIR)
	@echo "hand-off views at $*: $(HANDOFF_DIR)"
	@start=$$(date +%s); \
	HANDOFF_CORNER=$* HANDOFF_DIR=$(HANDOFF_DIR) VIEW_SDC=$(VIEW_SDC) $(PNR) -exit flow/handoff.tcl \
	    > $(HANDOFF_DIR)/handoff_$*.log 2>&1 || { grep -v '^read ' $(HANDOFF_DIR)/handoff_$*.log | tail -30; exit 1; }; \
	echo "views at $*: $$(( $$(date +%s) - start )) s"
	@if grep -E $(LOG_FAULTS) $(HANDOFF_DIR)/handoff_$*.log; then exit 1; fi
	@python3 scripts/finish_views.py lib $(HANDOFF_DIR)/raw/$(DESIGN)_$*.lib $(HANDOFF_DIR)/$(DESIGN)_$*.lib
	@if [ $* = ss ]; then \
	    python3 scripts/finish_views.py lef $(HANDOFF_DIR)/raw/$(DESIGN).lef $(HANDOFF_LEF) || exit 1; \
	fi
	@touch $@

$(HANDOFF_LEF) $(HANDOFF_NETS) $(HANDOFF_DIR)/$(DESIGN)_ss.lib $(HANDOFF_DIR)/$(DESIGN)_ss.spef: $(HANDOFF_DIR)/ss.done
	@test -f $@

$(HANDOFF_DIR)/$(DESIGN)_ff.lib $(HANDOFF_DIR)/$(DESIGN)_ff.spef: $(HANDOFF_DIR)/ff.done
	@test -f $@

# The GDS is merged already, so the hand-off links it.
$(HANDOFF_GDS): $(FINAL_GDS)
	@mkdir -p $(HANDOFF_DIR)
	@ln -sfr $< $@

# ----------------------------------------------------------------------------
# Own check of the views
# ----------------------------------------------------------------------------
# Flat port timing at each corner, in a session of its own from the final
# DEF and the hand-off SPEF, then the views against the DEF, the netlist and
# that timing.
VIEW_CHECK_DIR = $(HANDOFF_DIR)/check

$(VIEW_CHECK_DIR)/flat_%.tsv: $(HANDOFF_DIR)/$(DESIGN)_%.spef scripts/view_timing.tcl $(VIEW_SDC)
	@mkdir -p $(VIEW_CHECK_DIR)
	@start=$$(date +%s); \
	CORNER=$* DEF=$(FINAL_DEF) SPEF=$< VIEW_SDC=$(VIEW_SDC) TABLE=$@.new $(PNR) -exit scripts/view_timing.tcl \
	    > $(VIEW_CHECK_DIR)/flat_$*.log 2>&1 || { rm -f $@.new; tail -20 $(VIEW_CHECK_DIR)/flat_$*.log; exit 1; }; \
	echo "flat port timing at $*: $$(( $$(date +%s) - start )) s"
	@mv $@.new $@

VIEW_CHECK = python3 scripts/check_views.py --def $(FINAL_DEF) --netlist $(FINAL_DIR)/$(DESIGN).v

check-views: $(HANDOFF_LEF) $(HANDOFF_LIBS) $(foreach corner,$(CORNERS),$(VIEW_CHECK_DIR)/flat_$(corner).tsv)
	@$(VIEW_CHECK) --lef $(HANDOFF_LEF) $(foreach corner,$(CORNERS), \
	    --lib $(HANDOFF_DIR)/$(DESIGN)_$(corner).lib --flat $(VIEW_CHECK_DIR)/flat_$(corner).tsv)

# A copy with out_valid moved by 2 um and one arc of in_valid changed by
# 30 ps at SS must be refused.
check-views-broken: check-views
	@mkdir -p $(VIEW_CHECK_DIR)/broken
	@python3 scripts/damage_views.py $(HANDOFF_LEF) $(HANDOFF_DIR)/$(DESIGN)_ss.lib $(VIEW_CHECK_DIR)/broken
	@$(VIEW_CHECK) --lef $(VIEW_CHECK_DIR)/broken/$(DESIGN).lef \
	    --lib $(VIEW_CHECK_DIR)/broken/$(DESIGN)_ss.lib --flat $(VIEW_CHECK_DIR)/flat_ss.tsv \
	    --lib $(HANDOFF_DIR)/$(DESIGN)_ff.lib --flat $(VIEW_CHECK_DIR)/flat_ff.tsv \
	    > $(VIEW_CHECK_DIR)/broken/check.log 2>&1; status=$$?; \
	grep -E '^(FAIL|views)' $(VIEW_CHECK_DIR)/broken/check.log; \
	if [ $$status -eq 1 ] && grep -q 'FAIL lef out_valid' $(VIEW_CHECK_DIR)/broken/check.log \
	    && grep -q 'FAIL arc ss in_valid' $(VIEW_CHECK_DIR)/broken/check.log; then \
	    echo "check-views: broken views refused"; \
	else \
	    echo "check-views: broken views not caught (exit $$status)"; exit 1; \
	fi
