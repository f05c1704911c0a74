# ============================================================================
# repair.tcl
# Electrical and timing repair at placement, at SS
# ============================================================================

source flow/common.tcl
open_stage 8_scan_stitch

set_dont_use $dont_use_cells
set_dont_use $slvt_cells
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $place_layer_adjustment
set_layer_rc -layer M8 -resistance $grid_m8_resistance
set_layer_rc -layer M9 -resistance $grid_m9_resistance

# A layout that carries spare cells names their script in its settings.
if {[info exists spare_cell_script]} {
    source $spare_cell_script
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Each port meets one buffer at its pin, ahead of repair and the tree, so
# that the chip sees a single known load or driver at every port.
buffer_ports -inputs -outputs -max_utilization $repair_max_utilization

# Setup repair would otherwise fold some of them into the logic again.
set port_buffers {}
foreach term [[block] getBTerms] {
    if {[$term getNet] eq "NULL" || [$term getSigType] in {POWER GROUND}} continue
    foreach iterm [[$term getNet] getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { lappend port_buffers [[$iterm getInst] getName] }
    }
}
set_dont_touch [get_cells $port_buffers]
puts "port buffers held: [llength $port_buffers]"

# ----------------------------------------------------------------------------
# Scan end cells and electrical repair
# ----------------------------------------------------------------------------
detailed_placement
estimate_parasitics -placement
repair_design -max_utilization $repair_max_utilization
detailed_placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin -max_utilization $repair_max_utilization
detailed_placement

# SLVT is freed for what is left. Repair then swaps thresholds on paths that
# met as well, so leakage gets a price that keeps the share of SLVT down.
unset_dont_use $slvt_cells
hook price_leakage $repair_power_price
estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin -max_utilization $repair_max_utilization
detailed_placement
check_placement
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set report_dir $place_dir/reports
file mkdir $report_dir
foreach mode {func scan_shift} {
    set_mode $mode
    report_checks -scenes ${mode}_ss -path_delay max -group_path_count 20 -sort_by_slack \
        -fields {slew capacitance fanout} > $report_dir/${mode}_setup.rpt
    report_checks -scenes ${mode}_ss -path_delay max -group_path_count 200 -sort_by_slack \
        -format end > $report_dir/${mode}_endpoints.rpt
    report_check_types -scenes ${mode}_ss -max_slew -max_capacitance -max_fanout -violators \
        > $report_dir/${mode}_limits.rpt
    check_setup -verbose > $report_dir/${mode}_check_setup.rpt
}
set_mode func

# Worst path to the registers and SRAM inputs of each unit
set units_report $report_dir/func_units.rpt
close [open $units_report w]
foreach unit $report_units {
    set ends [concat [get_pins -quiet ${unit}*/D] [get_pins -quiet ${unit}*.u_macro/*_in*]]
    if {![llength $ends]} continue
    report_checks -scenes func_ss -path_delay max -to $ends -format summary -group_path_count 3 >> $units_report
}

# Worst slack and total of the misses, by mode, clock and check
proc slacks {scene clock delay} {
    set file $::report_dir/slack.tmp
    report_checks -scenes $scene -path_delay $delay -path_group $clock -group_path_count 100000 \
        -format end > $file
    set handle [open $file]
    set worst ""
    set total 0.0
    foreach line [split [read $handle] \n] {
        if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} { set worst $slack }
            if {$slack < 0} { set total [expr {$total + $slack}] }
        }
    }
    close $handle
    file delete $file
    return [list $worst $total]
}
set handle [open $report_dir/summary.rpt w]
puts $handle [format "%-11s %-9s %10s %12s %10s %12s" mode clock setup_wns setup_tns hold_wns hold_tns]
foreach mode {func scan_shift} {
    set_mode $mode
    foreach clock {core_clk axi_clk} {
        lassign [slacks ${mode}_ss $clock max] setup_worst setup_total
        lassign [slacks ${mode}_ss $clock min] hold_worst hold_total
        puts $handle [format "%-11s %-9s %10s %12.1f %10s %12.1f" $mode $clock $setup_worst $setup_total \
            $hold_worst $hold_total]
    }
}
close $handle
set_mode func

hook report_misses func_ss $report_dir/func_failing.tsv
report_design_area > $report_dir/area.rpt

# Threshold mix of the standard cells
array set flavour {L 0 R 0 SL 0}
set cells 0
foreach inst [[block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
        incr flavour($vt)
        incr cells
    }
}
set handle [open $report_dir/threshold.rpt w]
foreach vt {L R SL} {
    puts $handle [format "%-4s %7d %6.1f %%" $vt $flavour($vt) [expr {100.0 * $flavour($vt) / $cells}]]
}
close $handle

save_stage 9_placed
write_verilog $place_dir/placed.v
write_def $place_dir/placed.def
