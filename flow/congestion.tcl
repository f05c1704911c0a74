# ============================================================================
# congestion.tcl
# Global-route congestion of the placed layout
# ============================================================================

source flow/common.tcl
open_stage 9_placed

set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $place_layer_adjustment

# A copy of the design is routed, so the placed database stays as it is.
set clean [hook report_routability $place_dir/reports/congestion.rpt]
if {$clean eq ""} {
    global_route -allow_congestion -congestion_report_file $place_dir/reports/congestion.rpt
} else {
    puts "routable without overflow: $clean"
}
