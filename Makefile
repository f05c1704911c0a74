# ============================================================================
# Makefile
# Build, layout and check targets of Charoite-CIC
# ============================================================================
# The tools behind each step are named in tools/tools.mk.

# ----------------------------------------------------------------------------
# Design and inputs
# ----------------------------------------------------------------------------
DESIGN         = charoite_cic
BUILD          = build
RTL_LIST      ?= rtl/files.f
FUNC_SDC      ?= constraints/func.sdc
SHIFT_SDC     ?= constraints/scan_shift.sdc
SIGNOFF_CONFIG = signoff/$(DESIGN).toml

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
SYNTH_DIR     ?= $(BUILD)/synth
SYNTH_NETLIST  = $(SYNTH_DIR)/$(DESIGN).v
PLACE_DIR     ?= $(BUILD)/place
PLACED_DEF     = $(PLACE_DIR)/placed.def
FINAL_DIR     ?= $(BUILD)/final
FINAL_DEF      = $(FINAL_DIR)/$(DESIGN).def
FINAL_GDS      = $(FINAL_DIR)/$(DESIGN).gds
SIGNOFF_DIR   ?= $(BUILD)/signoff/full
EQ_BUDGET     ?= 600

export FUNC_SDC SHIFT_SDC SYNTH_NETLIST PLACE_DIR FINAL_DIR

# Units for the cell count, as unit:module
UNITS = stream:cic_stream_in stream:cic_ring stream:cic_canceller stream:cic_stream_out \
        crs:cic_crs_gen estimator:cic_estimator resampler:cic_resampler \
        registers:cic_regs registers:cic_sequencer wrappers:cic_sram_256x128 wrappers:cic_sram_64x256

# ----------------------------------------------------------------------------
# Layout stages, each read from the one before
# ----------------------------------------------------------------------------
STAGES = 1_floorplan 2_macros 3_pins 4_grid 5_scan_swap 6_bitslice 7_global 8_scan_stitch 9_placed \
         10_clock_tree 11_repaired 12_global_route 13_detail_route 14_eco 15_finish

script_1_floorplan   = floorplan
script_2_macros      = macros
script_3_pins        = pins
script_4_grid        = power_grid
script_5_scan_swap   = scan_swap
script_6_bitslice    = bitslice
script_7_global      = global_place
script_8_scan_stitch = scan_stitch
script_9_placed      = repair
script_10_clock_tree    = clock_tree
script_11_repaired      = repair_clock
script_12_global_route  = global_route
script_13_detail_route  = detail_route
script_14_eco           = eco
script_15_finish        = finish

previous_1_floorplan   = $(SYNTH_DIR)/synth.key
previous_2_macros      = $(PLACE_DIR)/1_floorplan.key
previous_3_pins        = $(PLACE_DIR)/2_macros.key
previous_4_grid        = $(PLACE_DIR)/3_pins.key
previous_5_scan_swap   = $(PLACE_DIR)/4_grid.key
previous_6_bitslice    = $(PLACE_DIR)/5_scan_swap.key
previous_7_global      = $(PLACE_DIR)/6_bitslice.key
previous_8_scan_stitch = $(PLACE_DIR)/7_global.key
previous_9_placed      = $(PLACE_DIR)/8_scan_stitch.key
previous_10_clock_tree    = $(PLACE_DIR)/9_placed.key
previous_11_repaired      = $(PLACE_DIR)/10_clock_tree.key
previous_12_global_route  = $(PLACE_DIR)/11_repaired.key
previous_13_detail_route  = $(PLACE_DIR)/12_global_route.key
previous_14_eco           = $(PLACE_DIR)/13_detail_route.key
previous_15_finish        = $(PLACE_DIR)/14_eco.key

$(PLACE_DIR)/1_floorplan.odb:   $(SYNTH_NETLIST)
$(PLACE_DIR)/2_macros.odb:      $(PLACE_DIR)/1_floorplan.odb
$(PLACE_DIR)/3_pins.odb:        $(PLACE_DIR)/2_macros.odb
$(PLACE_DIR)/4_grid.odb:        $(PLACE_DIR)/3_pins.odb
$(PLACE_DIR)/5_scan_swap.odb:   $(PLACE_DIR)/4_grid.odb
$(PLACE_DIR)/6_bitslice.odb:    $(PLACE_DIR)/5_scan_swap.odb
$(PLACE_DIR)/7_global.odb:      $(PLACE_DIR)/6_bitslice.odb
$(PLACE_DIR)/8_scan_stitch.odb: $(PLACE_DIR)/7_global.odb
$(PLACE_DIR)/9_placed.odb:      $(PLACE_DIR)/8_scan_stitch.odb
$(PLACE_DIR)/10_clock_tree.odb:   $(PLACE_DIR)/9_placed.odb
$(PLACE_DIR)/11_repaired.odb:     $(PLACE_DIR)/10_clock_tree.odb
$(PLACE_DIR)/12_global_route.odb: $(PLACE_DIR)/11_repaired.odb
$(PLACE_DIR)/13_detail_route.odb: $(PLACE_DIR)/12_global_route.odb
$(PLACE_DIR)/14_eco.odb:          $(PLACE_DIR)/13_detail_route.odb
$(PLACE_DIR)/15_finish.odb:       $(PLACE_DIR)/14_eco.odb

.SECONDARY:

include tools/tools.mk
include tools/checks.mk
include handoff.mk
include eco/eco1_saturation_flag/eco.mk
include grade_1200/grade.mk
include lp_base/base.mk
include eco/eco2_pair_done/eco.mk
include compact/compact.mk
include m256/m256.mk
include ew/ew.mk
include fix/fix.mk

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: synth synth-units floorplan place clock-tree route eco final pictures congestion ir-drop check-floorplan \
        check-floorplan-broken check-clocks check-sites early equivalence ci-flow signoff

synth: $(SYNTH_NETLIST)

synth-units: $(SYNTH_DIR)/units/$(DESIGN).v
	@cat $(SYNTH_DIR)/units/units.rpt

floorplan: $(PLACE_DIR)/4_grid.odb

place: $(PLACE_DIR)/9_placed.odb

clock-tree: $(PLACE_DIR)/11_repaired.odb

route: $(PLACE_DIR)/13_detail_route.odb

eco: $(PLACE_DIR)/14_eco.odb

# The layout alone, from synthesis to the GDS
final: $(FINAL_GDS)

pictures: $(PLACE_DIR)/4_grid.png $(PLACE_DIR)/9_placed.png $(PLACE_DIR)/units.png $(FINAL_DIR)/routed.png \
          $(FINAL_DIR)/units.png

congestion: $(PLACE_DIR)/reports/congestion.rpt

ir-drop: $(PLACE_DIR)/reports/drop.rpt

check-floorplan: $(PLACE_DIR)/9_placed.odb
	@PLACE_DIR=$(PLACE_DIR) $(CHECK_FLOORPLAN) > $(PLACE_DIR)/check_floorplan.log 2>&1; status=$$?; \
	    grep -E '^(check|FAIL|PASS)' $(PLACE_DIR)/check_floorplan.log; exit $$status

# The placed DEF with its die 2.112 um wider, which the check must refuse
check-floorplan-broken: $(PLACE_DIR)/9_placed.odb
	@mkdir -p $(BUILD)/checks/floorplan_broken
	@sed -e 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 330000 111240 ) ;/' $(PLACED_DEF) > $(BUILD)/checks/floorplan_broken/placed.def
	@PLACE_DIR=$(PLACE_DIR) DEF=$(BUILD)/checks/floorplan_broken/placed.def $(CHECK_FLOORPLAN) \
	    > $(BUILD)/checks/floorplan_broken/check.log 2>&1; status=$$?; \
	grep -E '^check outline' $(BUILD)/checks/floorplan_broken/check.log; \
	if [ $$status -ne 0 ] && grep -q -E '^check outline +FAIL' $(BUILD)/checks/floorplan_broken/check.log; then \
	    echo "check-floorplan: wider die refused"; \
	else \
	    echo "check-floorplan: wider die not caught (exit $$status)"; exit 1; \
	fi

check-clocks: $(FINAL_DEF)
	@DEF=$(FINAL_DEF) $(CHECK_CLOCKS) > $(FINAL_DIR)/check_clocks.log 2>&1; status=$$?; \
	    grep -E '^(ss|ff|check|FAIL|PASS)' $(FINAL_DIR)/check_clocks.log; exit $$status

check-sites: $(FINAL_DEF)
	@DEF=$(FINAL_DEF) PLACE_DIR=$(PLACE_DIR) $(CHECK_SITES) > $(FINAL_DIR)/check_sites.log 2>&1; status=$$?; \
	    grep -E '^(check|FAIL|PASS)' $(FINAL_DIR)/check_sites.log; exit $$status

early: $(PLACE_DIR)/9_placed.odb
	$(RUN_EARLY) $(PLACED_DEF)

equivalence: equivalence-run

# Every stage to the GDS, the project's own checks, then the whole sign-off
# run. Each part runs even when one before it fails; the status is the worst.
signoff: final handoff
	@status=0; \
	for target in check-floorplan check-clocks check-sites check-views check-views-broken xcheck; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	$(MAKE) --no-print-directory scan-check CHECK_NETLIST=$(FINAL_DIR)/$(DESIGN).v || status=1; \
	$(RUN_SIGNOFF) > $(BUILD)/signoff_full.log 2>&1 || status=1; \
	tail -40 $(BUILD)/signoff_full.log; \
	echo "signoff: exit $$status"; exit $$status

ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory synth place check-floorplan check-floorplan-broken early equivalence; status=$$?; \
	echo "ci-flow: $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

# ----------------------------------------------------------------------------
# Function, model and continuous integration
# ----------------------------------------------------------------------------
.PHONY: bench function cases model-check ci

# Testbench runs on the RTL, through the sign-off command
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench

# Bench, coverage, mutants and the lock of release 1.0
function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

# Test cases from the reference model
cases:
	python3 model/gen_cases.py

# Reference model against its cases and the time-domain waveform
model-check:
	python3 model/cic_model.py tests/cases/*
	python3 model/check_waveform.py

# Release 1.8, the release that is handed over: its flow through placement
# with its checks, beside its function runs and tests. The withdrawn
# releases are not run.
ci:
	@$(MAKE) --no-print-directory fix-ci; status=$$?; echo "ci: exit $$status"; exit $$status
