# ============================================================================
# settings.tcl
# Layout settings of the low-power base by stage
# ============================================================================
# Read over flow/settings.tcl. Only what differs from release 1.0 is set.

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Placed at the start of repair, after the chains are stitched, so that no
# chain takes a spare flip-flop. Group centres lie on a grid of pitch x by
# pitch y over the core; a group whose centre falls in a macro keep-out is
# moved to the nearest free rows. Spare flip-flops are clocked from the
# tree and their other inputs are tied low.
set spare_cell_script lp_base/spare_cells.tcl
set spare_pitch_x     36.0
set spare_pitch_y     36.0
set spare_tie_cell    TIELOx1_ASAP7_75t_L
set spare_clock       core_clk
set spare_group {
    INVx2_ASAP7_75t_L    2
    BUFx2_ASAP7_75t_L    1
    NAND2x1_ASAP7_75t_L  2
    NOR2x1_ASAP7_75t_L   2
    AOI21x1_ASAP7_75t_L  1
    OAI21x1_ASAP7_75t_L  1
    XOR2x1_ASAP7_75t_L   1
    AO22x1_ASAP7_75t_L   1
    DFFHQNx1_ASAP7_75t_L 2
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Each SRAM clock now passes its gate, about 30 ps at SS, so the first tap
# is sought that much earlier on the tree. The wrapper's ICGx1 drives the
# SRAM's 25 fF clock pin with a 300 ps slew at SS, so the gate is sized up.
set clock_sram_gate_cell ICGx4_ASAP7_75t_L
set clock_sram_tap_delay 110
