# ============================================================================
# tools.mk
# Tool commands and the rules that run them
# ============================================================================

SYNTH     = gatesyn
PNR       = laypnr
EQCHECK   = eqcheck
SIMULATOR = poppy
VIEWER    = openroad
STREAM    = klayout
SIGNOFF   = signoff

# Fixed so that runs repeat: 4 beside other work, 8 in CI, 8 at most.
THREADS  ?= $(if $(CI),8,4)
override THREADS := $(shell [ $(THREADS) -gt 8 ] && echo 8 || echo $(THREADS))
export THREADS

FLOW_HOOKS = tools/hooks.tcl
export FLOW_HOOKS

# Settings of a speed grade, read over flow/settings.tcl; none for release 1.0
GRADE_SETTINGS ?=
export GRADE_SETTINGS

# Compile-and-run command of the project's own RTL simulations, which add
# their file list and plusargs
SIMULATOR_COMMAND = $(SIMULATOR) sim --threads 4 --seed 1
export SIMULATOR_COMMAND

empty :=
space := $(empty) $(empty)
comma := ,

PLATFORM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS    = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                 SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
                 OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM_LIB)/asap7sc7p5t_$(group)))
# SRAM masters, release 1.0's unless a release names its own
SRAM_MACROS ?=
export SRAM_MACROS
SRAM_LIBS    = $(addprefix $(PLATFORM_LIB)/,$(addsuffix .lib,$(or $(SRAM_MACROS),fakeram_256x128 fakeram7_64x256)))

# A key holds the digest of a step's inputs and is rewritten only when that
# changes, so steps rerun on new content and never on dates alone.
define write_key
	@mkdir -p $(dir $@)
	@{ $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# A layout script run on its own, outside the chain of stages
RUN_LAYOUT  = $(PNR) -exit
PNR_VERSION = $(PNR) -version

# Warnings that a constraint named nothing, and laypnr's own faults.
LOG_FAULTS = 'WARNING STA-03(6[0-9]|7[0-9])\b|not found\.|^Error|\[ERROR'

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_KEY_INPUTS = $(RTL_LIST) $(shell cat $(RTL_LIST) 2>/dev/null) tools/synth.tcl $(FUNC_SDC)

$(SYNTH_DIR)/synth.key: FORCE
	$(call write_key,sha256sum $(SYNTH_KEY_INPUTS); echo "$(SYNTH_LATE_DERATE)"; $(SYNTH) --version; \
	    echo "$(SRAM_MACROS)")

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.key
	@echo "synthesis: $(SYNTH_DIR)"
	@rm -rf $(SYNTH_DIR)/stages
	@$(SYNTH) tools/synth.tcl $(RTL_LIST) $(FUNC_SDC) $(SYNTH_DIR) $(THREADS) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	@if grep -E '\[SDC-0' $(SYNTH_DIR)/synth.log; then rm -f $@; echo "constraints refused"; exit 1; fi

# Cell counts by unit, from a run that keeps the units' modules.
$(SYNTH_DIR)/units/$(DESIGN).v: $(SYNTH_DIR)/synth.key
	@mkdir -p $(SYNTH_DIR)/units
	@$(SYNTH) tools/synth.tcl $(RTL_LIST) $(FUNC_SDC) $(SYNTH_DIR)/units $(THREADS) "$(UNITS)" \
	    > $(SYNTH_DIR)/units/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/units/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# Explicit rules for each stage: its key follows the key of the stage
# before, whose text it holds. STAGE_KEY_INPUTS names more files that a
# release's own stage scripts read.
STAGE_KEY_INPUTS ?=

define layout_stage
$(PLACE_DIR)/$(1).key: FORCE $(previous_$(1))
	$$(call write_key,sha256sum flow/common.tcl flow/settings.tcl $$(GRADE_SETTINGS) flow/$(script_$(1)).tcl \
	    $$(FLOW_HOOKS) $$(FUNC_SDC) $$(SHIFT_SDC) $$(STAGE_KEY_INPUTS) $(previous_$(1)); echo "$$(PLACE_REGIONS)"; \
	    $$(PNR) -version)

$(PLACE_DIR)/$(1).odb: $(PLACE_DIR)/$(1).key
	@echo "layout stage $(1): flow/$(script_$(1)).tcl"
	@$$(PNR) -exit flow/$(script_$(1)).tcl > $(PLACE_DIR)/$(1).log 2>&1 \
	    || { rm -f $$@; grep -v '^read ' $(PLACE_DIR)/$(1).log | tail -30; exit 1; }
	@if grep -E $$(LOG_FAULTS) $(PLACE_DIR)/$(1).log; then rm -f $$@; exit 1; fi
endef
$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage))))

$(PLACE_DIR)/reports/congestion.rpt: $(PLACE_DIR)/9_placed.odb
	@$(PNR) -exit flow/congestion.tcl > $(PLACE_DIR)/congestion.log 2>&1 \
	    || { grep -v '^read ' $(PLACE_DIR)/congestion.log | tail -30; exit 1; }
	@grep -E 'GRT-|overflow|routable' $(PLACE_DIR)/congestion.log | tail -12

$(PLACE_DIR)/reports/drop.rpt: $(PLACE_DIR)/9_placed.odb
	@$(PNR) -exit flow/ir_drop.tcl > $(PLACE_DIR)/ir_drop.log 2>&1 \
	    || { grep -v '^read ' $(PLACE_DIR)/ir_drop.log | tail -30; exit 1; }
	@grep -E '^(Net|Total power|Supply voltage|Worstcase|Average|Percentage)' $(PLACE_DIR)/ir_drop.log > $@
	@cat $@

# The last stage writes the final database, DEF and netlist beside its own.
$(FINAL_DEF): $(PLACE_DIR)/15_finish.odb
	@test -f $@

GDS_LEFS  = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
              asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_64x256.lef)
GDS_CELLS = $(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_R_220121a.gds \
              asap7sc7p5t_28_SL_220121a.gds)

$(FINAL_GDS): $(FINAL_DEF) scripts/merge_gds.py
	@echo "GDS: $@"
	@$(STREAM) -zz -r scripts/merge_gds.py -rd design_def=$(FINAL_DEF) -rd out_gds=$@ \
	    -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
	    -rd kit_cells='.*_ASAP7_75t_(L|R|SL)$$' -rd empty='fakeram.*' -rd top=$(DESIGN) \
	    > $(FINAL_DIR)/merge_gds.log 2>&1 || { rm -f $@; tail -20 $(FINAL_DIR)/merge_gds.log; exit 1; }
	@grep -E '^merge_gds' $(FINAL_DIR)/merge_gds.log

$(FINAL_DIR)/routed.png: $(FINAL_DEF)
	@DEF=$(FINAL_DEF) PICTURE=$@ QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -exit flow/picture.tcl \
	    > $(FINAL_DIR)/routed.picture.log 2>&1 || { tail -20 $(FINAL_DIR)/routed.picture.log; exit 1; }

$(FINAL_DIR)/units.png: $(FINAL_DEF)
	@DEF=$(FINAL_DEF) SITES=$(PLACE_DIR)/bitslice_sites.tsv PICTURE=$@ $(VIEWER) -no_init -exit flow/unit_map.tcl \
	    > $(FINAL_DIR)/units.log 2>&1 || { tail -20 $(FINAL_DIR)/units.log; exit 1; }

$(PLACE_DIR)/units.png: $(PLACE_DIR)/9_placed.odb
	@DEF=$(PLACED_DEF) SITES=$(PLACE_DIR)/bitslice_sites.tsv PICTURE=$@ $(VIEWER) -no_init -exit flow/unit_map.tcl \
	    > $(PLACE_DIR)/units.log 2>&1 || { tail -20 $(PLACE_DIR)/units.log; exit 1; }

$(PLACE_DIR)/%.png: $(PLACE_DIR)/%.odb
	@DEF=$(PLACE_DIR)/$*.def PICTURE=$@ QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -exit flow/picture.tcl \
	    > $(PLACE_DIR)/$*.picture.log 2>&1 || { tail -20 $(PLACE_DIR)/$*.picture.log; exit 1; }

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
CHECK_FLOORPLAN = $(VIEWER) -no_init -exit scripts/check_floorplan.tcl
CHECK_CLOCKS    = $(VIEWER) -no_init -exit scripts/check_clocks.tcl
CHECK_SITES     = $(VIEWER) -no_init -exit scripts/check_sites.tcl
RUN_EARLY       = $(SIGNOFF) run -j $(THREADS) $(SIGNOFF_CONFIG) --early

# The whole run takes most of the memory, so it gets four jobs and must
# run alone.
RUN_SIGNOFF     = $(SIGNOFF) run $(SIGNOFF_CONFIG) -j 4 --out $(SIGNOFF_DIR)

# Equivalence of the placed netlist with the RTL. The checker refuses links
# and inputs in its own folder, so it runs in the real build folder with
# its inputs one level below. Scan is held off and its outputs left out.
EQ_DIR = $(realpath $(BUILD))/eqcheck

# Job file lines: $(1) golden, $(2) candidate, $(3) lines of its own
define eq_job
{ echo "input_paths:"; \
	   echo "  - $(1)"; \
	   echo "  - $(2)"; \
	   echo "verilog_design1_top: '$(DESIGN)'"; \
	   echo "verilog_design2_top: '$(DESIGN)'"; \
	   echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(CELL_LIBS) $(SRAM_LIBS),'$(lib)'))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   $(3) \
	   echo "clock: ['core_clk', 'axi_clk']"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: $(EQ_BUDGET)"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; }
endef

# $(1) folder
define eq_run
cd $(1) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence not proved (exit $$status)"; exit 1; fi
endef

EQ_REFERENCE = ['inputs/reference.v'$(comma) 'inputs/reference.v.boxes']
EQ_PLACED    = ['inputs/placed.v'$(comma) 'inputs/reference.v.boxes']

equivalence-run: $(PLACE_DIR)/9_placed.odb $(SYNTH_NETLIST)
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/inputs
	@$(SYNTH) ref --top $(DESIGN) $(foreach lib,$(CELL_LIBS) $(SRAM_LIBS),--lib $(lib)) --remove-port scan_out \
	    --findings $(EQ_DIR)/inputs/reference.found -o $(EQ_DIR)/inputs/reference.v \
	    $(shell cat $(RTL_LIST)) > $(EQ_DIR)/reference.log 2>&1 || { tail -20 $(EQ_DIR)/reference.log; exit 1; }
	@DATABASE=$(PLACE_DIR)/9_placed.odb NETLIST=$(EQ_DIR)/inputs/placed.v $(PNR) -exit tools/eqcheck_netlist.tcl \
	    > $(EQ_DIR)/netlist.log 2>&1 || { tail -20 $(EQ_DIR)/netlist.log; exit 1; }
	@cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/inputs/stages
	@$(call eq_job,$(EQ_REFERENCE),$(EQ_PLACED),echo "coarse_cells: true"; echo "hints: ['inputs/stages']";) > $(EQ_DIR)/job.yaml
	@$(call eq_run,$(EQ_DIR))

# Equivalence of the placed netlist with the synthesized one, whose scan
# outputs are turned into wires as the placed netlist's are
EQ_NETLIST_DIR = $(realpath $(BUILD))/eqcheck_netlist

equivalence-netlist-run: $(PLACE_DIR)/9_placed.odb $(SYNTH_NETLIST)
	@rm -rf $(EQ_NETLIST_DIR) && mkdir -p $(EQ_NETLIST_DIR)/inputs
	@sed -e '0,/);/s/, scan_out);$$/);/' -e 's/^  output \[15:0\] scan_out;$$/  wire [15:0] scan_out;/' \
	    $(SYNTH_NETLIST) > $(EQ_NETLIST_DIR)/inputs/synthesized.v
	@test "$$(grep -c -E '^  (output|wire) \[15:0\] scan_out;$$' $(EQ_NETLIST_DIR)/inputs/synthesized.v)" = 1 \
	    && grep -q '^  wire \[15:0\] scan_out;$$' $(EQ_NETLIST_DIR)/inputs/synthesized.v \
	    || { echo "equivalence: scan_out not turned into a wire in $(SYNTH_NETLIST)"; exit 1; }
	@DATABASE=$(PLACE_DIR)/9_placed.odb NETLIST=$(EQ_NETLIST_DIR)/inputs/placed.v $(PNR) -exit tools/eqcheck_netlist.tcl \
	    > $(EQ_NETLIST_DIR)/netlist.log 2>&1 || { tail -20 $(EQ_NETLIST_DIR)/netlist.log; exit 1; }
	@$(call eq_job,'inputs/synthesized.v','inputs/placed.v',) > $(EQ_NETLIST_DIR)/job.yaml
	@$(call eq_run,$(EQ_NETLIST_DIR))

FORCE:
# The target under the tool's own name
eqcheck: equivalence-run

.PHONY: FORCE equivalence-run equivalence-netlist-run eqcheck
