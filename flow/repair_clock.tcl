# ============================================================================
# repair_clock.tcl
# Setup and hold repair on the clock tree at SS and FF
# ============================================================================

source flow/common.tcl
open_stage_corners 10_clock_tree
read_modes_after_tree

set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $place_layer_adjustment
set_wire_rc -clock -layer $clock_wire_layer
set_layer_rc -layer M8 -resistance $grid_m8_resistance
set_layer_rc -layer M9 -resistance $grid_m9_resistance
hook price_leakage $repair_power_price

set report_dir $place_dir/reports
estimate_parasitics -placement
write_timing_summary $report_dir/clock_tree_summary.rpt

# ----------------------------------------------------------------------------
# Electrical and setup repair
# ----------------------------------------------------------------------------
repair_design -max_utilization $repair_max_utilization
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin -max_utilization $repair_max_utilization
detailed_placement

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# FF binds. The margin covers what routing takes from the short paths.
estimate_parasitics -placement
repair_timing -hold -hold_margin $repair_hold_margin -max_utilization $repair_max_utilization \
    -max_buffer_percent $repair_hold_buffer_percent
detailed_placement
check_placement
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
write_timing_summary $report_dir/repaired_summary.rpt
write_cell_mix $report_dir/repaired_cells.rpt
foreach mode {func scan_shift} {
    set_mode $mode
    foreach corner {ss ff} {
        report_checks -scenes ${mode}_$corner -path_delay max -group_path_count 5 -sort_by_slack \
            -fields {slew capacitance fanout} > $report_dir/repaired_${mode}_${corner}_setup.rpt
        report_checks -scenes ${mode}_$corner -path_delay min -group_path_count 5 -sort_by_slack \
            > $report_dir/repaired_${mode}_${corner}_hold.rpt
    }
}
set_mode func

save_stage 11_repaired
