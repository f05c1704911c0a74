# ============================================================================
# checks.mk
# Scan shift and unknown-state simulations
# ============================================================================

CHECK_DIR      = $(BUILD)/checks
CHECK_NETLIST ?= $(PLACE_DIR)/placed.v
SCAN_CHAINS   ?= $(PLACE_DIR)/scan_chains.tsv
CHECK_TIMEOUT ?= 600

# Poppy runs in four states from X. Netlists run without the cells' specify
# blocks, so every cell is a zero-delay model.
CHECK_SIM   = timeout $(CHECK_TIMEOUT) $(SIMULATOR) sim --threads $(THREADS) --seed 1
CHECK_GATES = $(CHECK_SIM) -nospecify

# One simulation in a prepared folder: $(1) command, $(2) folder, $(3) top,
# $(4) plusargs, $(5) the word of its closing line. It passes on exit 0 with
# a closing line that counts no failure.
define check_run
cd $(2) && start=$$(date +%s); \
$(1) -f files.f --top $(3) $(4) > sim.log 2>&1; status=$$?; \
grep -v -E ': warning:|^poppy: warning' sim.log; \
echo "$(5) $(2): exit $$status, $$(( $$(date +%s) - start )) s"; \
[ $$status -eq 124 ] && echo "$(5): time-out after $(CHECK_TIMEOUT) s"; \
[ $$status -eq 0 ] && grep -q -E '^$(5): [0-9]+ passed, 0 failed$$' sim.log
endef

# The same simulation on a broken input, which must fail with $(6) in its log
define check_refused
cd $(2) && $(1) -f files.f --top $(3) $(4) > sim.log 2>&1; status=$$?; \
grep -E 'FAIL|$(6)|^$(5):' sim.log; \
if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q -E '$(6)' sim.log; then \
    echo "$(5) $(2): broken input refused"; \
else \
    echo "$(5) $(2): broken input not caught (exit $$status)"; exit 1; \
fi
endef

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
scan-check:
	@tests/scan/prepare.sh $(CHECK_NETLIST) $(SCAN_CHAINS) $(CHECK_DIR)/scan
	@$(call check_run,$(CHECK_GATES),$(CHECK_DIR)/scan,scan_tb,+chains=chains.txt,scan)

# scan_in[3] and scan_in[4] exchanged in a copy of the netlist
scan-check-broken:
	@mkdir -p $(CHECK_DIR)/scan_broken
	@python3 tests/scan/break_netlist.py $(CHECK_NETLIST) $(CHECK_DIR)/scan_broken/netlist.v swap 3 4
	@tests/scan/prepare.sh $(CHECK_DIR)/scan_broken/netlist.v $(SCAN_CHAINS) $(CHECK_DIR)/scan_broken
	@$(call check_refused,$(CHECK_GATES),$(CHECK_DIR)/scan_broken,scan_tb,+chains=chains.txt,scan,carries scan_in\[4\])

# ----------------------------------------------------------------------------
# Unknown states after reset
# ----------------------------------------------------------------------------
xcheck:
	@tests/xcheck/prepare.sh $(RTL_LIST) $(CHECK_DIR)/xcheck/rtl
	@$(call check_run,$(CHECK_SIM),$(CHECK_DIR)/xcheck/rtl,xcheck_tb,,xcheck)
	@tests/xcheck/prepare.sh $(CHECK_NETLIST) $(CHECK_DIR)/xcheck/netlist
	@$(call check_run,$(CHECK_GATES),$(CHECK_DIR)/xcheck/netlist,xcheck_tb,,xcheck)

# The reset of s_axi_bvalid removed in a copy of the RTL
xcheck-broken:
	@tests/xcheck/drop_reset.sh $(CHECK_DIR)/xcheck/broken
	@tests/xcheck/prepare.sh $(CHECK_DIR)/xcheck/broken/rtl.f $(CHECK_DIR)/xcheck/broken
	@$(call check_refused,$(CHECK_SIM),$(CHECK_DIR)/xcheck/broken,xcheck_tb,,xcheck,s_axi_bvalid is x)

.PHONY: scan-check scan-check-broken xcheck xcheck-broken
