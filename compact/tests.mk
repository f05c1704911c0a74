# ============================================================================
# tests.mk
# Function tests of the compact base, release 1.5
# ============================================================================
# The compact base keeps release 1.4's function. Its copy of the RTL is run
# against release 1.4's patched copy at the ports, and through ECO 2's unit
# testbenches, and the sign-off runs of the function read the compact base's
# configuration.

CP_TRACE      = $(CP_BUILD)/trace
CP_UNIT_FORMS = pair_done set_path

.PHONY: compact-trace compact-trace-broken compact-unit compact-function compact-ci

# ----------------------------------------------------------------------------
# Port traces
# ----------------------------------------------------------------------------
# Every bench run on release 1.4's patched copy and on the compact base's
# copy, compared cycle for cycle in every bit of every port, the pair-done
# flag's bit of the read data included.
compact-trace: compact-source
	@python3 $(LP)/trace/compare.py $(ECO2_SOURCE) $(CP_SOURCE) $(CP_TRACE)/compare

# Two bad copies of the compact base's RTL, each of which every bench run
# still passes, must be refused by the comparison at the changed port: one
# with out_data[0] inverted while out_valid is low, in every run, and one
# with s_axi_rdata[5] inverted while s_axi_rvalid is low, in the register
# run.
compact-trace-broken: compact-source
	@mkdir -p $(CP_TRACE)
	@python3 $(LP)/trace/compare.py $(ECO2_SOURCE) $(CP_SOURCE) $(CP_TRACE)/broken --break rtl \
	    > $(CP_TRACE)/broken.log 2>&1; status=$$?; \
	grep -m 3 -E 'FAIL' $(CP_TRACE)/broken.log; \
	runs=$$(sed -n 's/^trace: 0 runs same, \([0-9]*\) differ or failed, .*/\1/p' $(CP_TRACE)/broken.log); \
	refused=$$(grep -c -E '^trace: [^ ]+ FAIL: first difference at cycle [0-9]+, out_data:' $(CP_TRACE)/broken.log); \
	echo "compact-trace: $$refused of $${runs:-?} runs refused at out_data"; \
	if [ $$status -eq 1 ] && [ -n "$$runs" ] && [ "$$runs" -gt 0 ] && [ $$refused -eq $$runs ]; then \
	    echo "compact-trace: changed trace refused"; else echo "compact-trace: changed trace not caught"; exit 1; fi
	@$(CP)/tests/break_read_data.sh $(CP_SOURCE) $(CP_TRACE)/read_data_source
	@python3 $(LP)/trace/compare.py $(ECO2_SOURCE) $(CP_TRACE)/read_data_source $(CP_TRACE)/read_data \
	    --runs registers > $(CP_TRACE)/read_data.log 2>&1; status=$$?; \
	grep -m 3 -E 'FAIL' $(CP_TRACE)/read_data.log; \
	if [ $$status -eq 1 ] && grep -q -E '^trace: registers FAIL: first difference at cycle [0-9]+, s_axi_rdata:' \
	    $(CP_TRACE)/read_data.log; then \
	    echo "compact-trace: changed read data bit 5 refused"; \
	else echo "compact-trace: changed read data bit 5 not caught"; exit 1; fi

# ----------------------------------------------------------------------------
# Unit testbenches
# ----------------------------------------------------------------------------
# ECO 2's pair-done flag bench and its set path assertions over every bench
# run, on the compact base's RTL, each with its broken copy refused
compact-unit: compact-source
	@for name in $(CP_UNIT_FORMS); do \
	    $(CP)/tests/run_unit.sh $$name || exit 1; \
	    $(CP)/tests/run_unit.sh $$name --broken || exit 1; \
	done

# ----------------------------------------------------------------------------
# Sign-off runs of the function
# ----------------------------------------------------------------------------
# Lock, design and testbench of the compact base's configuration on its RTL,
# with coverage and mutants
compact-function: compact-source
	@test -f $(CP_CONFIG) || { echo "compact-function: no $(CP_CONFIG)"; exit 1; }
	$(SIGNOFF) run $(CP_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out $(CP_BUILD)/signoff/function

# Lock, design and testbench, then the unit testbenches
compact-ci: compact-source
	@test -f $(CP_CONFIG) || { echo "compact-ci: no $(CP_CONFIG)"; exit 1; }
	@start=$$(date +%s); \
	$(SIGNOFF) run $(CP_CONFIG) --only lock,design,bench -j $(THREADS) --out $(CP_BUILD)/signoff/bench && \
	$(MAKE) --no-print-directory compact-unit; status=$$?; \
	echo "compact-ci: $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status
