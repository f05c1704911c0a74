# ============================================================================
# handoff.tcl
# Hand-off views of the routed macro at one corner
# ============================================================================

source flow/settings.tcl
set_thread_count $threads

set corner      $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set view_sdc    $::env(VIEW_SDC)
set raw_dir     $handoff_dir/raw
file mkdir $raw_dir

# ----------------------------------------------------------------------------
# Layout and this corner's libraries
# ----------------------------------------------------------------------------
# Only one corner is loaded. With both, the FF view took the SS clock to
# output.
set corner_libs [dict get [dict create ss $liberty_files ff $liberty_files_ff] $corner]
foreach lef $lef_files { read_lef $lef }
foreach lib $corner_libs { read_liberty $lib }
read_db $final_dir/$design.odb

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc $view_sdc
set_propagated_clock [all_clocks]
check_setup -verbose > $raw_dir/check_setup_$corner.rpt
if {[file size $raw_dir/check_setup_$corner.rpt] > 0} {
    error "check_setup of $view_sdc: see $raw_dir/check_setup_$corner.rpt"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit's rules hold one process model, so both corners get the same
# wires. Their SPEF files differ only in the fifth digit of a few hundred
# values.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $grid_m8_resistance
set_layer_rc -layer M9 -resistance $grid_m9_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $route_rc_rules -for_timing
write_spef $handoff_dir/${design}_$corner.spef

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
write_timing_model -library_name ${design}_$corner -cell_name $design $raw_dir/${design}_$corner.lib

# ----------------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------------
# These do not depend on the corner, so the SS session writes them.
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $raw_dir/$design.lef
    write_verilog $handoff_dir/$design.v
    write_verilog -include_pwr_gnd $handoff_dir/${design}_power.v
}
