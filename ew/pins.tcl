# ============================================================================
# pins.tcl
# Port placement of the east-west derivative, release 1.7
# ============================================================================
# Release 1.0's stage with the east-west slot's edges: the input stream on
# the west edge, the output stream on the east edge, and the AXI4-Lite
# slave, strobes, clocks, resets and scan on the north edge. No signal pin
# stands on the south edge.
source m256/derive.tcl
run_derived flow/pins.tcl {
    {set die_y1 [microns [$die yMax]]}
    {set die_y1 [microns [$die yMax]]
set die_x1 [microns [$die xMax]]}

    {            north { set location [list $along $::die_y1] }}
    {            north { set location [list $along $::die_y1] }
            east  { set location [list $::die_x1 $along] }}

    {set size [expr {$edge eq "west" ? [lreverse $::pin_size] : $::pin_size}]}
    {set size [expr {$edge in {west east} ? [lreverse $::pin_size] : $::pin_size}]}

    {# AXI4-Lite at the north end, then strobes, resets and clock, then scan.}
    {# The AXI4-Lite slave, strobes, resets, clocks and scan, west to east
# along the north edge, and the input stream on the west edge, valid at its
# south end.}

    {set west [ports s_axi_aw*} {set north [ports s_axi_aw*}

    {spread [lreverse $west] $pin_layer_west west {*}$pin_stretch_west}
    {spread [ports in_valid in_ready in_symbol* in_bin* in_data*] $pin_layer_west west {*}$pin_stretch_west}

    {# Input below the stream bay, output above it.
spread [ports in_valid in_ready in_symbol* in_bin* in_data*] $pin_layer_south south {*}$pin_stretch_south
spread [ports out_valid out_ready out_symbol* out_bin* out_data*] $pin_layer_north north {*}$pin_stretch_north}
    {# The output stream on the east edge in the input's order. On the north
# edge the slave, strobes, AXI reset and clock stand west of core_clk, the
# core reset and scan east of it.
spread [ports out_valid out_ready out_symbol* out_bin* out_data*] $pin_layer_east east {*}$pin_stretch_east
set split [lsearch $north core_rst_n]
spread [lrange $north 0 [expr {$split - 1}]] $pin_layer_north north {*}$pin_stretch_north_axi
spread [lrange $north $split end] $pin_layer_north north {*}$pin_stretch_north_scan}

    {place_pin -pin_name core_clk -layer $pin_layer_south}
    {place_pin -pin_name core_clk -layer $pin_layer_north}

    {-location [list $pin_core_clk_x 0.0]}
    {-location [list $pin_core_clk_x $die_y1]}
}
