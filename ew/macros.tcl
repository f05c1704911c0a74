# ============================================================================
# macros.tcl
# SRAM placement, keep-outs and taps of the east-west derivative
# ============================================================================
# Release 1.0's stage with four SRAMs in place of seven, each standing in
# the south band at the settings' height instead of flush with the north
# edge.
source m256/derive.tcl
run_derived flow/macros.tcl {
    {[llength $macros] != 7} {[llength $macros] != 4}
    {expected 7} {expected 4}
    {set y [expr {$core_top - [microns [$master getHeight]]}]} {set y $ew_macro_y}
    {Its
# top edge is flush with the core's north edge.} {Its
# bottom edge stands at the settings' height over the core's south edge.}
}
