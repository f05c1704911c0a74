# ============================================================================
# fix.mk
# Function fixes on the east-west layout, release 1.8
# ============================================================================
# Release 1.7's source with the patches of this folder, its bench cases
# written anew from the patched model, laid out by release 1.7's rules,
# floorplan and constraints in a folder of its own. The ports, pins and
# outline are held to release 1.7's final DEF.

FIX          = fix
FIX_BUILD    = $(BUILD)/fix
FIX_SOURCE   = $(FIX_BUILD)/source
FIX_FINAL    = $(FIX_BUILD)/final
FIX_PLACE    = $(FIX_BUILD)/place
FIX_CONFIG   = signoff/$(DESIGN)_fix.toml
FIX_PATCHES  = $(sort $(wildcard $(FIX)/*.patch))
FIX_BASE     = $(BUILD)/ew/source
FIX_RELEASED = $(BUILD)/ew/final/$(DESIGN).def

# Prerequisite of the tests, left empty where CI has written the sources
FIX_SOURCE_NEEDS ?= fix-source

# Release 1.7's rules in sub-makes with this release's folder, names,
# released layout and function checks
FIX_EW = $(MAKE) --no-print-directory EW_BUILD=$(FIX_BUILD) EW_CONFIG=$(FIX_CONFIG) EW_NAME=$(DESIGN)_1.8 \
    EW_LIBRARY=$(DESIGN)_1_8 EW_SOURCE_TARGET=fix-source EW_RELEASED_DEF=$(FIX_RELEASED) EW_RELEASED_TARGET= \
    EW_NETLIST_CHECK= EW_FUNCTION_CHECKS="ew-unit ew-tests fix-tests"

.PHONY: fix-source fix-synth fix-place fix-final fix-views fix-checks fix-signoff fix-picture fix-bench \
        fix-function fix-tests fix-ci

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Release 1.7's copy with its paths pointed at this one, then the patches,
# then every bench case from the patched model
$(FIX_BUILD)/source.key: FORCE $(FIX_BASE)/design.json
	$(call write_key,sha256sum $(FIX)/fix.mk $(FIX_PATCHES) $(BUILD)/ew/source.key)

$(FIX_SOURCE)/design.json: $(FIX_BUILD)/source.key
	@rm -rf $(FIX_SOURCE) && mkdir -p $(FIX_SOURCE)
	@cp -r $(addprefix $(FIX_BASE)/,$(ECO1_COPIED)) $(FIX_SOURCE)/
	@sed -i 's#$(FIX_BASE)/#$(FIX_SOURCE)/#g' $(FIX_SOURCE)/rtl/files.f $(FIX_SOURCE)/design.json \
	    $(FIX_SOURCE)/tb/charoite_cic_tb.sv
	@for patch in $(FIX_PATCHES); do \
	    patch -s -p1 -d $(FIX_SOURCE) < $$patch || { echo "fix: $$patch does not apply"; exit 1; }; \
	done
	@if grep -r -l '$(FIX_BASE)/' $(FIX_SOURCE); then echo "fix: paths into release 1.7's copy remain"; exit 1; fi
	@python3 $(FIX_SOURCE)/model/gen_cases.py --output $(FIX_SOURCE)/tests/cases > $(FIX_BUILD)/cases.log 2>&1 \
	    || { rm -f $@; tail -5 $(FIX_BUILD)/cases.log; exit 1; }
	@echo "fix: sources in $(FIX_SOURCE)"

fix-source: $(FIX_SOURCE)/design.json

# ----------------------------------------------------------------------------
# Layout, views, checks and sign-off
# ----------------------------------------------------------------------------
# Each runs release 1.7's target of the same name in this release's folder.
# Release 1.7's final DEF is the start of the frozen check and of the
# outline check, so the checks and the sign-off build it first.
FIX_LAYOUT_TARGETS = synth place final picture views
FIX_CHECK_TARGETS  = checks signoff

$(addprefix fix-,$(FIX_LAYOUT_TARGETS)): fix-%: ew-source
	@$(FIX_EW) ew-$*

$(addprefix fix-,$(FIX_CHECK_TARGETS)): fix-%: ew-final
	@$(FIX_EW) ew-$*

include $(FIX)/tests.mk
