# ============================================================================
# global_route.tcl
# Global routing and timing repair on its wires
# ============================================================================

source flow/common.tcl
open_stage_corners 11_repaired
read_modes_after_tree

set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_layer_rc -layer M8 -resistance $grid_m8_resistance
set_layer_rc -layer M9 -resistance $grid_m9_resistance
set_extraction_rules_file $route_rc_rules
hook price_leakage $repair_power_price

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# Without -allow_congestion the step fails on any overflow.
set report_dir $place_dir/reports
global_route -congestion_report_file $report_dir/global_route_congestion.rpt
estimate_parasitics -global_routing
write_timing_summary $report_dir/global_route_first_summary.rpt

# ----------------------------------------------------------------------------
# Repair on the routes
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design -max_utilization $repair_max_utilization
repair_timing -setup -setup_margin $repair_setup_margin -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $repair_hold_margin -max_utilization $repair_max_utilization \
    -max_buffer_percent $repair_hold_buffer_percent
detailed_placement
check_placement
global_connect
global_route -end_incremental -congestion_report_file $report_dir/global_route_congestion.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
write_timing_summary $report_dir/global_route_summary.rpt
write_cell_mix $report_dir/global_route_cells.rpt

save_stage 12_global_route
