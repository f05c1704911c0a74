# ============================================================================
# ir_drop.tcl
# Static supply drop estimate of the placed layout
# ============================================================================

source flow/common.tcl
open_stage 9_placed

set_layer_rc -layer M8 -resistance $grid_m8_resistance
set_layer_rc -layer M9 -resistance $grid_m9_resistance
estimate_parasitics -placement

# No workload yet: every input toggles at the same rate, at SS.
set_power_activity -input -activity $grid_activity
report_power -scene func_ss > $place_dir/reports/power.rpt
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner func_ss -voltage_file $place_dir/reports/${net}_voltage.csv
}
