# ============================================================================
# port_paths.tcl
# Port path slacks of a stage database at global routing
# ============================================================================
# Run from the repository root with PLACE_DIR naming the stage folder.
# The database is routed globally again, since the stage keeps no routes.

source flow/common.tcl
open_stage_corners 12_global_route
read_modes_after_tree

set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_layer_rc -layer M8 -resistance $grid_m8_resistance
set_layer_rc -layer M9 -resistance $grid_m9_resistance
global_route
estimate_parasitics -global_routing

proc worst {scene delay args} {
    with_output_to_variable text [list report_checks -scenes $scene -path_delay $delay {*}$args \
        -group_path_count 100000 -format end]
    set worst ""
    foreach line [split $text \n] {
        if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    if {$worst eq ""} { error "no path for $args at $scene" }
    return $worst
}

# Port groups by edge
set groups [list \
    "west inputs"  -from [get_ports {in_valid in_data* in_symbol* in_bin*}] \
    "west output"  -to   [get_ports in_ready] \
    "east outputs" -to   [get_ports {out_valid out_data* out_symbol* out_bin*}] \
    "east input"   -from [get_ports out_ready] \
    "AXI inputs"   -from [get_ports -filter "direction == input" {s_axi_* strobe_*}] \
    "AXI outputs"  -to   [get_ports -filter "direction == output" s_axi_*]]

set handle [open $place_dir/reports/port_paths.rpt w]
puts $handle [format "%-14s %12s %12s" ports "setup SS" "hold FF"]
foreach {name side ports} $groups {
    puts $handle [format "%-14s %12.1f %12.1f" $name [worst func_ss max $side $ports] [worst func_ff min $side $ports]]
}

# Worst register paths beside them
puts $handle "\nworst setup endpoints at SS"
with_output_to_variable text {report_checks -scenes func_ss -path_delay max -group_path_count 5 -format end}
puts $handle [string trim $text]
close $handle
puts "port paths: $place_dir/reports/port_paths.rpt"
