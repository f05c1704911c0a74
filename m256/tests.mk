# ============================================================================
# tests.mk
# Memory map tests of the memory derivative, release 1.6
# ============================================================================

M6_TESTS = $(M6_BUILD)/tests
M6_TEST_ENV = M6_SOURCE=$(M6_SOURCE) M6_TESTS=$(M6_TESTS)

.PHONY: m256-model-test m256-map m256-map-broken m256-tests

m256-tests: m256-model-test m256-map m256-map-broken

# ----------------------------------------------------------------------------
# SRAM wrapper and model
# ----------------------------------------------------------------------------
# Whole-word writes, read data in cycle 3 and idle cycles, then the same
# testbench on a model whose write ORs the data into the word
m256-model-test: m256-source
	@$(M6_TEST_ENV) $(M6)/tests/run_model.sh
	@$(M6_TEST_ENV) $(M6)/tests/run_model.sh --broken

# ----------------------------------------------------------------------------
# Ring and tone RAM maps
# ----------------------------------------------------------------------------
# Every bench run with the map checker bound into the testbench, four at a
# time
m256-map: m256-source
	@$(M6_TEST_ENV) python3 $(M6)/tests/run_map.py

# Four broken copies of the RTL, each refused by the checker in at least
# one run: bins swapped in the stream words, every word in the other bank
# (which the bench passes), the antenna 1 merge with its halves swapped and
# the tone read half picked a cycle early
m256-map-broken: m256-source
	@$(M6_TEST_ENV) python3 $(M6)/tests/run_map.py --broken

# ----------------------------------------------------------------------------
# Port traces
# ----------------------------------------------------------------------------
# Every bench run on release 1.5's copy and on the derivative's, compared
# cycle for cycle in every bit of every port.
M6_TRACE = $(M6_BUILD)/trace

.PHONY: m256-trace m256-trace-broken m256-unit m256-function m256-ci

m256-trace: m256-source compact-source
	@python3 $(LP)/trace/compare.py $(CP_SOURCE) $(M6_SOURCE) $(M6_TRACE)/compare

# Two bad copies of the derivative's RTL, each of which every bench run
# still passes, must be refused by the comparison at the changed port: one
# with out_data[0] inverted while out_valid is low, in every run, and one
# with s_axi_rdata[5] inverted while s_axi_rvalid is low, in the register
# run.
m256-trace-broken: m256-source compact-source
	@mkdir -p $(M6_TRACE)
	@python3 $(LP)/trace/compare.py $(CP_SOURCE) $(M6_SOURCE) $(M6_TRACE)/broken --break rtl \
	    > $(M6_TRACE)/broken.log 2>&1; status=$$?; \
	grep -m 3 -E 'FAIL' $(M6_TRACE)/broken.log; \
	runs=$$(sed -n 's/^trace: 0 runs same, \([0-9]*\) differ or failed, .*/\1/p' $(M6_TRACE)/broken.log); \
	refused=$$(grep -c -E '^trace: [^ ]+ FAIL: first difference at cycle [0-9]+, out_data:' $(M6_TRACE)/broken.log); \
	echo "m256-trace: $$refused of $${runs:-?} runs refused at out_data"; \
	if [ $$status -eq 1 ] && [ -n "$$runs" ] && [ "$$runs" -gt 0 ] && [ $$refused -eq $$runs ]; then \
	    echo "m256-trace: changed trace refused"; else echo "m256-trace: changed trace not caught"; exit 1; fi
	@$(CP)/tests/break_read_data.sh $(M6_SOURCE) $(M6_TRACE)/read_data_source
	@python3 $(LP)/trace/compare.py $(CP_SOURCE) $(M6_TRACE)/read_data_source $(M6_TRACE)/read_data \
	    --runs registers > $(M6_TRACE)/read_data.log 2>&1; status=$$?; \
	grep -m 3 -E 'FAIL' $(M6_TRACE)/read_data.log; \
	if [ $$status -eq 1 ] && grep -q -E '^trace: registers FAIL: first difference at cycle [0-9]+, s_axi_rdata:' \
	    $(M6_TRACE)/read_data.log; then \
	    echo "m256-trace: changed read data bit 5 refused"; \
	else echo "m256-trace: changed read data bit 5 not caught"; exit 1; fi

# ----------------------------------------------------------------------------
# Unit testbenches
# ----------------------------------------------------------------------------
# ECO 2's pair-done flag bench and its set path assertions over every bench
# run, on the derivative's RTL, each with its broken copy refused
M6_UNIT_FORMS = pair_done set_path

m256-unit: m256-source
	@for name in $(M6_UNIT_FORMS); do \
	    $(M6)/tests/run_unit.sh $$name || exit 1; \
	    $(M6)/tests/run_unit.sh $$name --broken || exit 1; \
	done

# ----------------------------------------------------------------------------
# Sign-off runs of the function
# ----------------------------------------------------------------------------
# Lock, design and testbench of the derivative's configuration on its RTL,
# with coverage and mutants
m256-function: m256-source m256-constraints
	@test -f $(M6_CONFIG) || { echo "m256-function: no $(M6_CONFIG)"; exit 1; }
	$(SIGNOFF) run $(M6_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out $(M6_BUILD)/signoff/function

# Lock, design and testbench, then the unit testbenches, the memory map
# tests and the port traces
m256-ci: m256-source m256-constraints
	@test -f $(M6_CONFIG) || { echo "m256-ci: no $(M6_CONFIG)"; exit 1; }
	@start=$$(date +%s); \
	$(SIGNOFF) run $(M6_CONFIG) --only lock,design,bench -j $(THREADS) --out $(M6_BUILD)/signoff/bench && \
	$(MAKE) --no-print-directory m256-unit m256-tests m256-trace; status=$$?; \
	echo "m256-ci: $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

# ----------------------------------------------------------------------------
# Ring grants
# ----------------------------------------------------------------------------
# Refused ring requests and the tone RAM's gap before the first resampler
# read, in every bench run of release 1.5's copy and the derivative's; a
# measurement for the record, not a check
m256-grants: m256-source compact-source
	@$(M6)/tests/run_grants.sh $(CP_SOURCE) $(M6_SOURCE) $(M6_BUILD)/grants
