# ============================================================================
# pins.tcl
# Port placement of charoite_cic
# ============================================================================

source flow/common.tcl
open_stage 2_macros

set die [[block] getDieArea]
set die_y1 [microns [$die yMax]]

# Ports of a bus pattern in bit order, each a list of names.
proc ports {args} {
    set names {}
    foreach pattern $args {
        set found {}
        foreach term [[block] getBTerms] {
            if {[string match $pattern [$term getName]]} { lappend found [$term getName] }
        }
        if {![llength $found]} { error "no port matches $pattern" }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

# Spreads ports evenly over a stretch of one edge, on the layer's tracks.
proc spread {names layer edge from to} {
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach name $names {
        set along [snap [expr {$from + ($index + 0.5) * $step}] 0.048 0.012]
        switch $edge {
            west  { set location [list 0.0 $along] }
            south { set location [list $along 0.0] }
            north { set location [list $along $::die_y1] }
        }
        set size [expr {$edge eq "west" ? [lreverse $::pin_size] : $::pin_size}]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------
# AXI4-Lite at the north end, then strobes, resets and clock, then scan.
set west [ports s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r* strobe_* axi_rst_n axi_clk core_rst_n \
                scan_en scan_in* scan_out*]
spread [lreverse $west] $pin_layer_west west {*}$pin_stretch_west

# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------
# Input below the stream bay, output above it.
spread [ports in_valid in_ready in_symbol* in_bin* in_data*] $pin_layer_south south {*}$pin_stretch_south
spread [ports out_valid out_ready out_symbol* out_bin* out_data*] $pin_layer_north north {*}$pin_stretch_north

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
place_pin -pin_name core_clk -layer $pin_layer_south -pin_size $pin_size -force_to_die_boundary \
    -location [list $pin_core_clk_x 0.0]

set unplaced {}
foreach term [[block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[$term getFirstPinPlacementStatus] ni {PLACED FIRM FIXED LOCKED COVER}} {
        lappend unplaced [$term getName]
    }
}
if {[llength $unplaced]} { error "ports left unplaced: $unplaced" }

save_stage 3_pins
