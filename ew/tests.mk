# ============================================================================
# tests.mk
# Function tests of the east-west derivative, release 1.7
# ============================================================================

EW_TRACE    = $(EW_BUILD)/trace
EW_TEST_ENV = M6_SOURCE=$(EW_SOURCE) M6_TESTS=$(EW_BUILD)/tests
EW_UNIT_FORMS = pair_done set_path

.PHONY: ew-trace ew-trace-broken ew-unit ew-tests ew-function ew-ci

# ----------------------------------------------------------------------------
# Port traces
# ----------------------------------------------------------------------------
# Every bench run on release 1.5's copy and on the derivative's, compared
# cycle for cycle in every bit of every port, as for release 1.6
ew-trace: ew-source compact-source
	@python3 $(LP)/trace/compare.py $(CP_SOURCE) $(EW_SOURCE) $(EW_TRACE)/compare

# A copy with out_data[0] inverted while out_valid is low must be refused in
# every run, and one with s_axi_rdata[5] inverted while s_axi_rvalid is low
# in the register run.
ew-trace-broken: ew-source compact-source
	@mkdir -p $(EW_TRACE)
	@python3 $(LP)/trace/compare.py $(CP_SOURCE) $(EW_SOURCE) $(EW_TRACE)/broken --break rtl \
	    > $(EW_TRACE)/broken.log 2>&1; status=$$?; \
	runs=$$(sed -n 's/^trace: 0 runs same, \([0-9]*\) differ or failed, .*/\1/p' $(EW_TRACE)/broken.log); \
	refused=$$(grep -c -E '^trace: [^ ]+ FAIL: first difference at cycle [0-9]+, out_data:' $(EW_TRACE)/broken.log); \
	echo "ew-trace: $$refused of $${runs:-?} runs refused at out_data"; \
	if [ $$status -eq 1 ] && [ -n "$$runs" ] && [ "$$runs" -gt 0 ] && [ $$refused -eq $$runs ]; then \
	    echo "ew-trace: changed trace refused"; else echo "ew-trace: changed trace not caught"; exit 1; fi
	@$(CP)/tests/break_read_data.sh $(EW_SOURCE) $(EW_TRACE)/read_data_source
	@python3 $(LP)/trace/compare.py $(CP_SOURCE) $(EW_TRACE)/read_data_source $(EW_TRACE)/read_data \
	    --runs registers > $(EW_TRACE)/read_data.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q -E '^trace: registers FAIL: first difference at cycle [0-9]+, s_axi_rdata:' \
	    $(EW_TRACE)/read_data.log; then \
	    echo "ew-trace: changed read data bit 5 refused"; \
	else echo "ew-trace: changed read data bit 5 not caught"; exit 1; fi

# ----------------------------------------------------------------------------
# Unit testbenches and memory maps
# ----------------------------------------------------------------------------
# ECO 2's pair-done bench and set-path assertions, each with its broken
# copy refused
EW_SOURCE_TARGET ?= ew-source
EW_SOURCE_NEEDS  ?= ew-source
EW_UNIT_ENV       = UNIT_FOLDER=$(EW_BUILD) UNIT_SOURCE_TARGET=$(EW_SOURCE_TARGET)

ew-unit: $(EW_SOURCE_NEEDS)
	@for name in $(EW_UNIT_FORMS); do \
	    $(EW_UNIT_ENV) $(EW)/tests/run_unit.sh $$name || exit 1; \
	    $(EW_UNIT_ENV) $(EW)/tests/run_unit.sh $$name --broken || exit 1; \
	done

# Release 1.6's SRAM model test and the ring and tone RAM map checker over
# every bench run, on the derivative's copy, each with its broken copies
ew-tests: $(EW_SOURCE_NEEDS)
	@$(EW_TEST_ENV) $(M6)/tests/run_model.sh
	@$(EW_TEST_ENV) $(M6)/tests/run_model.sh --broken
	@$(EW_TEST_ENV) python3 $(M6)/tests/run_map.py
	@$(EW_TEST_ENV) python3 $(M6)/tests/run_map.py --broken

# ----------------------------------------------------------------------------
# Sign-off runs of the function
# ----------------------------------------------------------------------------
ew-function: ew-source m256-constraints
	@test -f $(EW_CONFIG) || { echo "ew-function: no $(EW_CONFIG)"; exit 1; }
	$(SIGNOFF) run $(EW_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out $(EW_BUILD)/signoff/function

# Lock, design and testbench, then the netlist comparison, the unit
# testbenches, the memory map tests and the directed cases
ew-ci: ew-source m256-constraints
	@test -f $(EW_CONFIG) || { echo "ew-ci: no $(EW_CONFIG)"; exit 1; }
	@start=$$(date +%s); \
	$(SIGNOFF) run $(EW_CONFIG) --only lock,design,bench -j $(THREADS) --out $(EW_BUILD)/signoff/bench && \
	$(MAKE) --no-print-directory ew-netlist ew-unit ew-tests ew-directed ew-directed-broken; status=$$?; \
	echo "ew-ci: $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status
