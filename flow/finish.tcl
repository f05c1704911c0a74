# ============================================================================
# finish.tcl
# Antenna check, fill and the final layout files
# ============================================================================

source flow/common.tcl
open_stage_corners 14_eco
read_modes_after_tree

set_layer_rc -layer M8 -resistance $grid_m8_resistance
set_layer_rc -layer M9 -resistance $grid_m9_resistance
set report_dir $place_dir/reports

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's LEF has no antenna rules, so this counts nothing today. It stays
# so that a kit with rules fails here instead of at sign-off.
set antennas [check_antennas -report_file $report_dir/antennas.rpt]
if {$antennas > 0} { error "$antennas antenna violations, see $report_dir/antennas.rpt" }

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $filler_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Final files
# ----------------------------------------------------------------------------
# Written before extraction, which drops the router's patches.
save_stage 15_finish
file mkdir $final_dir
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v

# ----------------------------------------------------------------------------
# Reports on extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $route_rc_rules -for_timing
write_timing_summary $report_dir/final_summary.rpt
write_cell_mix $report_dir/final_cells.rpt
report_design_area > $report_dir/final_area.rpt
