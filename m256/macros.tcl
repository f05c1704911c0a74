# ============================================================================
# macros.tcl
# SRAM placement, keep-outs and taps of the memory derivative
# ============================================================================
# Release 1.0's stage with four SRAMs in place of seven.
source m256/derive.tcl
run_derived flow/macros.tcl {
    {[llength $macros] != 7} {[llength $macros] != 4}
    {expected 7} {expected 4}
}
