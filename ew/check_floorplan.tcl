# ============================================================================
# check_floorplan.tcl
# Floorplan, grid and scan checks of the east-west derivative
# ============================================================================
# The project's floorplan check with the east-west slot's rules: every SRAM
# at its height in the south band, in_* on the west edge, out_* on the east
# edge, core_clk at the middle of the north edge and every other signal pin
# on the north edge, so that none stands on the south edge. Run as the
# project's check is, from the repository root.
source m256/derive.tcl
run_derived scripts/check_floorplan.tcl {
    {    if {abs($y1 - $core_y1) > 0.001} { lappend faults "not on the north edge" }}
    {    if {abs($y0 - $ew_macro_y) > 0.001} { lappend faults "not at y = $ew_macro_y in the south band" }}

    {lassign [zone stream] stream_left stream_right}
    {# Edges of the east-west slot: none of its zones decides a pin's place.}

    {    if {$name eq "core_clk"} {
        set side [expr {$y0 < 0.001 && abs($x - $die_x1 / 2) < 0.05 * $die_x1}]
    } elseif {[string match in_* $name]} {
        set side [expr {$y0 < 0.001 && $x >= $stream_left && $x <= $stream_right}]
    } elseif {[string match out_* $name]} {
        set side [expr {$y1 > $die_y1 - 0.001 && $x >= $stream_left && $x <= $stream_right}]
    } else {
        set side [expr {$x0 < 0.001}]
    }}
    {    if {$name eq "core_clk"} {
        set side [expr {$y1 > $die_y1 - 0.001 && abs($x - $die_x1 / 2) < 0.05 * $die_x1}]
    } elseif {[string match in_* $name]} {
        set side [expr {$x0 < 0.001}]
    } elseif {[string match out_* $name]} {
        set side [expr {$x1 > $die_x1 - 0.001}]
    } else {
        set side [expr {$y1 > $die_y1 - 0.001}]
    }}
}
