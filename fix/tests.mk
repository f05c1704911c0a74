# ============================================================================
# tests.mk
# Function tests and continuous integration of release 1.8
# ============================================================================

FIX_TESTS = $(FIX_BUILD)/tests

.PHONY: fix-estimator fix-averaging fix-before fix-tests fix-ci-flow fix-placed

# ----------------------------------------------------------------------------
# Estimator unit bench
# ----------------------------------------------------------------------------
# Every pair against the patched model, then the same bench with release
# 1.7's estimator, whose LTE symbol 4 pairs it must refuse
fix-estimator: $(FIX_SOURCE_NEEDS)
	@mkdir -p $(FIX_TESTS)
	@sh $(FIX_SOURCE)/tests/unit/run_estimator.sh > $(FIX_TESTS)/estimator.log 2>&1 \
	    || { tail -5 $(FIX_TESTS)/estimator.log; echo "fix-estimator: failed"; exit 1; }
	@grep -E '^estimator: [0-9]+ passed' $(FIX_TESTS)/estimator.log
	@rm -rf $(FIX_TESTS)/estimator_broken && mkdir -p $(FIX_TESTS)/estimator_broken
	@cp -r $(addprefix $(FIX_SOURCE)/,rtl tb model tests) $(FIX_TESTS)/estimator_broken/
	@cp $(FIX_BASE)/rtl/cic_estimator.v $(FIX_TESTS)/estimator_broken/rtl/
	@sh $(FIX_TESTS)/estimator_broken/tests/unit/run_estimator.sh > $(FIX_TESTS)/estimator_broken.log 2>&1; \
	status=$$?; grep -E '^estimator: [0-9]+ passed' $(FIX_TESTS)/estimator_broken.log; \
	if [ $$status -ne 0 ] && grep -q -E '^estimator: [0-9]+ passed, [1-9][0-9]* failed' $(FIX_TESTS)/estimator_broken.log; \
	then echo "fix-estimator: release 1.7's estimator refused"; \
	else echo "fix-estimator: release 1.7's estimator not caught (exit $$status)"; exit 1; fi

# ----------------------------------------------------------------------------
# Averaging
# ----------------------------------------------------------------------------
# CRS suppression of a delayed channel with and without averaging, on the
# patched model, then on release 1.7's model, which it must refuse
fix-averaging: $(FIX_SOURCE_NEEDS)
	@mkdir -p $(FIX_TESTS)
	@python3 $(FIX_SOURCE)/model/check_averaging.py
	@python3 $(FIX_SOURCE)/model/check_averaging.py --model $(FIX_BASE)/model/cic_model.py \
	    > $(FIX_TESTS)/averaging_broken.log 2>&1; status=$$?; grep -E 'averaging' $(FIX_TESTS)/averaging_broken.log; \
	if [ $$status -eq 1 ] && grep -q -E 'averaging +-[0-9.]+ dB +FAIL' $(FIX_TESTS)/averaging_broken.log; \
	then echo "fix-averaging: release 1.7's model refused"; \
	else echo "fix-averaging: release 1.7's model not caught (exit $$status)"; exit 1; fi

# ----------------------------------------------------------------------------
# Bench runs on the RTL before the fixes
# ----------------------------------------------------------------------------
# The runs of the copy point, the registers and the delayed channel on
# release 1.7's RTL, and the output hold sweep on release 1.5's, whose ring
# leaves a cycle without a bin inside a symbol. Each run must fail with the
# error of its defect: COMMIT still 1, a wrong bin of the first LTE symbol 4
# pair, or out_valid low inside a symbol.
FIX_BEFORE_RUNS = $(FIX_BASE)/design.json:+test=registers:read.of.018.gave.00000001 \
    $(FIX_BASE)/design.json:+test=commit_shift:read.of.018.still.gave.00000001 \
    $(FIX_BASE)/design.json:+test=commit_early:read.of.018.still.gave.00000001 \
    $(FIX_BASE)/design.json:+test=channel:output.bin.[0-9]+.is.symbol.8 \
    $(CP_SOURCE)/design.json:+test=output_gap,+seed=2:out_valid.low.with.out_ready.high

fix-before: $(FIX_SOURCE_NEEDS)
	@mkdir -p $(FIX_TESTS)
	@status=0; for entry in $(FIX_BEFORE_RUNS); do \
	    design=$${entry%%:*}; rest=$${entry#*:}; plusargs=$$(echo $${rest%%:*} | tr ',' ' '); error=$${rest#*:}; \
	    python3 $(FIX_SOURCE)/tests/run_bench.py --design $(FIX_SOURCE)/design.json --rtl $$design \
	        --out $(FIX_TESTS)/before "$$plusargs" > $(FIX_TESTS)/before.log 2>&1; result=$$?; \
	    line=$$(grep -E 'BENCH (PASS|FAIL)' $(FIX_TESTS)/before.log | tail -1 | sed 's/^bench: //'); \
	    if [ $$result -ne 0 ] && echo "$$line" | grep -q 'BENCH FAIL' && grep -q -E "ERROR.*$$error" $(FIX_TESTS)/before.log; \
	    then echo "fix-before: refused on $$design: $$line"; \
	    else echo "fix-before: not caught on $$design (exit $$result): $$line"; status=1; fi; \
	done; exit $$status

fix-tests: fix-estimator fix-averaging fix-before

# ----------------------------------------------------------------------------
# Sign-off runs of the function
# ----------------------------------------------------------------------------
fix-bench: fix-source m256-constraints
	$(SIGNOFF) run $(FIX_CONFIG) --only lock,design,bench -j $(THREADS) --out $(FIX_BUILD)/signoff/bench

fix-function: fix-source m256-constraints
	$(SIGNOFF) run $(FIX_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out $(FIX_BUILD)/signoff/function

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The flow through placement, the floorplan and pin checks on the placed
# layout with their bad copies, the early sign-off on it and the equivalence
# of its netlist with the synthesized one; the equivalence with the RTL
# ends undecided within its budget, as signoff/pending states. Without
# release 1.7's layout the ports are held to its abstract.
fix-ci-flow: FIX_RELEASED = $(VIEWS_DIR)/$(DESIGN)_1.7.lef
fix-ci-flow: ew-source
	@$(FIX_EW) EW_FLOORPLAN_DEF=$(FIX_PLACE)/placed.def EW_FLOORPLAN_TARGET=ew-place \
	    EW_OUTLINE_DEF=$(FIX_PLACE)/placed.def EW_OUTLINE_TARGET=ew-place ew-floorplan ew-outline fix-placed

fix-placed:
	@$(EW_MAKE) early equivalence-netlist-run

# The sources first, then three jobs side by side that rewrite no key of
# another: the flow, the sign-off command's function groups, and the unit,
# memory, model and defect tests.
FIX_CI_JOBS = function tests

fix-ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory fix-source compact-source m256-constraints || exit 1; \
	{ $(SIGNOFF) run $(FIX_CONFIG) --only lock,design,bench,coverage,mutants -j 4 \
	    --out $(FIX_BUILD)/signoff/function; } > $(FIX_BUILD)/ci_function.log 2>&1 & function=$$!; \
	{ $(FIX_EW) EW_SOURCE_NEEDS= FIX_SOURCE_NEEDS= ew-unit ew-tests fix-tests; } \
	    > $(FIX_BUILD)/ci_tests.log 2>&1 & tests=$$!; \
	$(MAKE) --no-print-directory fix-ci-flow; status=$$?; \
	wait $$function || status=1; wait $$tests || status=1; \
	for job in $(FIX_CI_JOBS); do echo "fix-ci: $$job"; tail -25 $(FIX_BUILD)/ci_$$job.log; done; \
	echo "fix-ci: $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status
