# ============================================================================
# finish.tcl
# Final files and timing of the ECO's paths
# ============================================================================
# The spliced DEF is read as it stands, so the DEF that signoff reads is the
# one written by the splice.

source flow/common.tcl

set final_def  $::env(ECO_FINAL_DEF)
set report_dir $::env(ECO_REPORTS)
set eco_spares $::env(ECO_SPARES)
file mkdir $report_dir

read_kit
foreach lib $liberty_files_ff {
    if {$lib ni $liberty_files} { read_liberty $lib }
}
read_def $final_def
write_db [file rootname $final_def].odb
write_verilog [file rootname $final_def].v

read_modes
foreach {mode sdc} $modes {
    define_scene ${mode}_ff -mode $mode -liberty $liberty_files_ff
}
read_modes_after_tree
set_layer_rc -layer M8 -resistance $grid_m8_resistance
set_layer_rc -layer M9 -resistance $grid_m9_resistance
extract_parasitics -ext_model_file $route_rc_rules -for_timing

# ----------------------------------------------------------------------------
# Paths through the spare cells
# ----------------------------------------------------------------------------
set flops [get_cells $eco_spares -filter "is_sequential == true"]
set ends [concat [get_pins -of_objects $flops -filter "direction == input"] \
                 [get_pins {u_regs.core_data\[5\]$_SDFFE_PP0P_/D}]]

set handle [open $report_dir/eco_paths.rpt w]
foreach corner {ss ff} delay {max min} {
    with_output_to_variable text [list report_checks -scenes func_$corner -path_delay $delay -to $ends \
        -group_path_count 100 -format end]
    puts $handle "func $corner $delay, ends of the ECO's paths\n$text"
    with_output_to_variable text [list report_checks -scenes func_$corner -path_delay $delay \
        -through [get_pins -of_objects $flops -filter "direction == output"] -group_path_count 30 -format end]
    puts $handle "func $corner $delay, paths from the ECO's flip-flops\n$text"
    with_output_to_variable text [list report_checks -scenes func_$corner -path_delay $delay -to $ends \
        -group_path_count 3 -fields {slew cap input_pins} -digits 1]
    puts $handle $text
}
foreach corner {ss ff} delay {max min} {
    with_output_to_variable text [list report_checks -scenes func_$corner -path_delay $delay \
        -group_path_count 20 -format end]
    puts $handle "func $corner $delay, every path\n$text"
}
close $handle
foreach corner {ss ff} {
    with_output_to_variable text [list report_check_types -scene func_$corner -max_slew -max_capacitance \
        -max_fanout -violators]
    set handle [open $report_dir/electrical_$corner.rpt w]
    puts $handle $text
    close $handle
}
write_timing_summary $report_dir/final_summary.rpt
puts [exec cat $report_dir/final_summary.rpt]
