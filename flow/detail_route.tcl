# ============================================================================
# detail_route.tcl
# Detailed routing on the global routes
# ============================================================================

source flow/common.tcl
open_stage_corners 12_global_route
read_modes_after_tree

set_routing_layers -signal $routing_layers -clock $clock_layers
set_layer_rc -layer M8 -resistance $grid_m8_resistance
set_layer_rc -layer M9 -resistance $grid_m9_resistance
set_extraction_rules_file $route_rc_rules

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
set report_dir $place_dir/reports
detailed_route -output_drc $report_dir/detail_route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
hook mend_route_markers

# ----------------------------------------------------------------------------
# Port stubs
# ----------------------------------------------------------------------------
# The router's check, like laycheck, judges ports with their own shapes left
# out, and the wire end that meets a port is then under the minimum area.
# Each port gets a stub of its net over the port's length.
set stub_width [dbu 0.024]
foreach term [[block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            if {$x1 - $x0 < $y1 - $y0} {
                set middle [expr {($x0 + $x1) / 2}]
                set x0 [expr {$middle - $stub_width / 2}]
                set x1 [expr {$middle + $stub_width / 2}]
            } else {
                set middle [expr {($y0 + $y1) / 2}]
                set y0 [expr {$middle - $stub_width / 2}]
                set y1 [expr {$middle + $stub_width / 2}]
            }
            set wire [odb::dbSWire_create [$term getNet] ROUTED]
            odb::dbSBox_create $wire [$box getTechLayer] $x0 $y0 $x1 $y1 NONE
        }
    }
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
detailed_route -check_only -output_drc $report_dir/detail_route_drc.rpt

save_stage 13_detail_route
