# ============================================================================
# floorplan.tcl
# Die, core, rows and tracks of charoite_cic
# ============================================================================

source flow/common.tcl

read_kit
read_verilog $synth_netlist
link_design $design
read_modes

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Cell and macro area, for the record only: the outline is frozen.
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

# The core's north edge sits on the M4 track grid (48 nm), so the SRAM pins
# of macros flush with it land on tracks. That takes a row count of 4 mod 8.
lassign $floorplan_core x0 y0 x1 y1
set width  [expr {$x1 - $x0}]
set height [expr {$y1 - $y0}]
if {abs($height - $floorplan_rows * $floorplan_row_height) > 0.0005 || $floorplan_rows % 8 != 4} {
    error "core height $height um does not hold $floorplan_rows rows of 4 mod 8"
}
initialize_floorplan -site $floorplan_site -die_area $floorplan_die -core_area $floorplan_core
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Every endpoint and port must be timed in both modes before layout starts.
foreach {mode sdc} $modes {
    set_mode $mode
    check_setup -verbose > $place_dir/${mode}_check_setup.rpt
    if {[file size $place_dir/${mode}_check_setup.rpt] > 0} {
        error "check_setup finds gaps in $sdc: see $place_dir/${mode}_check_setup.rpt"
    }
}
set_mode func

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set handle [open $place_dir/floorplan.rpt w]
puts $handle [format "%-22s %12d" "cells" $cell_count]
puts $handle [format "%-22s %12.1f um2" "cell area" $cell_area]
puts $handle [format "%-22s %12.1f um2" "macro area" $macro_area]
puts $handle [format "%-22s %12.3f x %.3f um" "core" $width $height]
puts $handle [format "%-22s %12d" "rows" [llength [[block] getRows]]]
puts $handle [format "%-22s %12.2f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
foreach {name left right} [zone_bounds] {
    puts $handle [format "zone %-17s %12.2f %8.2f  width %6.2f" $name $left $right [expr {$right - $left}]]
}
close $handle

save_stage 1_floorplan
