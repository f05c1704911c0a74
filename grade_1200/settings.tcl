# ============================================================================
# settings.tcl
# Layout settings of the 1,200 MHz grade by stage
# ============================================================================
# Read over flow/settings.tcl. Only what differs from release 1.0 is set.

# ----------------------------------------------------------------------------
# Repair at placement
# ----------------------------------------------------------------------------
# A margin in ps over the placement estimate, which routing takes back
set repair_setup_margin 15

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# SLVT buffers keep the insertion near the same share of the period.
set clock_buffer         BUFx12_ASAP7_75t_SL
set clock_root_buffer    BUFx12_ASAP7_75t_SL
set clock_sram_tap_delay 65

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
set eco_setup_margin 5

# ----------------------------------------------------------------------------
# Clock check
# ----------------------------------------------------------------------------
# Skew and insertion keep release 1.0's share of the period; the SRAM lead
# serves hold at the SRAM pins and does not scale.
set check_clock_skew_ss      33.0
set check_clock_insertion_ss 291.0
set check_clock_sram_lead_ff 30.0
