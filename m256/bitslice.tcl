# ============================================================================
# bitslice.tcl
# Bit-ordered placement of datapath registers beside the SRAMs, release 1.6
# ============================================================================
# Release 1.0's stage with the derivative's wrappers: the read registers of
# the two ring banks and the tone RAM each in a column beside their pins,
# and the tone window on the rows of the tone RAM's read pins.
source m256/derive.tcl
run_derived flow/bitslice.tcl {
    {u_ring_bank0 u_ring_bank1 u_ring_bank2 u_ring_bank3 u_tone_ant0 u_tone_ant1} {u_ring_bank0 u_ring_bank1 u_tone}
    {[sram u_tone_ant0]} {[sram u_tone]}
}
