# ============================================================================
# directed.mk
# Directed ring arbitration cases, releases 1.5 and 1.6
# ============================================================================

EW_DIRECTED     = $(EW)/tests/directed
EW_DIRECTED_OUT = $(EW_BUILD)/directed

.PHONY: ew-directed ew-directed-broken

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
# The five cases of port differences left by the two-bank ring, each swept
# on both copies, checked against the model and their port traces compared.
# An unprovoked case is reported, not failed.
ew-directed: compact-source m256-source
	@python3 $(EW_DIRECTED)/run_directed.py $(CP_SOURCE) $(M6_SOURCE) $(EW_DIRECTED_OUT)

# Each case on its own broken copy of the derivative's RTL, which the case's
# checks must refuse
ew-directed-broken: compact-source m256-source
	@python3 $(EW_DIRECTED)/run_directed.py $(CP_SOURCE) $(M6_SOURCE) $(EW_DIRECTED_OUT) --broken
